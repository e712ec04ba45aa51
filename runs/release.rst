Release 1.0
===========

The release was built from commit 27e5401. Later commits up to the tag
``v1.0`` change documents and run records only, so the design,
constraints, flow scripts and sign-off configuration are those of 27e5401.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Run
     - Time
     - Result
   * - ``make signoff`` in a clean clone with an empty ``build/``, at 8
       threads (slice-6, top-16)
     - 31 min
     - SIGNOFF PASS for ``tc_slice`` (28 checks) and ``tc_top`` (31
       checks); scan flush, flat timing, clock targets and layout targets
       pass. ``signoff: every level and script passed``
   * - ``make handoff`` in the same clone
     - 15 s
     - 30 views in ``build/handoff/``, 497 MB, listed with sizes and MD5
       sums in ``manifest.txt``
   * - ``signoff run signoff/tc_slice.toml --release``
     - 11 min
     - SIGNOFF PASS, 28 checks
   * - ``signoff run signoff/tc_top.toml --release``
     - 22 min
     - SIGNOFF PASS, 31 checks
   * - ``.ci/run`` in a clean clone of 27e5401, with an empty ``HOME``
     - 10.5 min
     - exit 0, ``flow: 13 passed, 0 failed``

The top's timing models carry the insertion of the block's own tree. At
ss_100C_1v60 their clock tree paths run from 4.48 to 4.99 ns (earliest
register) and 4.95 to 5.46 ns (latest) over the model's slew index, without
the derate that the SDC adds.

Not run
-------

- No simulation of the final netlists with back-annotated delays. Sign-off's
  gate-level runs use the kit's functional models, and the scan flush runs
  with ideal clocks in zero delay.
- The SRAM's timing at the slow and fast corners, and so every figure on a
  path through it, rests on its typical view with a 10% derate.
- The top's LVS takes the slice and the SRAMs as black boxes; the slice's
  own run checks the slice.
- The hand-off views were not read back by another tool beyond what
  sign-off reads, and the top's timing models were not compared with flat
  timing.
