Release 2.0, an example metal-only change (eco-5)
=================================================

The integration notes describe how a metal-only change is made on the
routed top. Release 1.2's change was made on release 1.1's layout; eco-5
runs the same machinery on release 2.0's layout, whose spare flops stand
behind their group's own clock gate, to show that it still serves and that
enabling a group changes no clock-tree cell. The change has no function of
its own that the specification asks for, so it is not a release: it is
``flow/eco/examples/shadow_flop.tcl``, and ``make eco-example`` runs it with
every check below. Neither is part of ``make signoff`` or CI.

The change
----------

Group ``spare_region_g01`` stands beside the packer. Its gate's GATE pin
moves from the group's tie-low net to its tie-high net, and its SCE pin
joins ``scan_en`` (``net2335``, the scan-enable leaf of the nearest
register), so that the gate opens in shift. The flop
``spare_region_g01_sdfrtp_2_1`` becomes a shadow copy of
``u_stream.u_packer.low_list[19]``, the register nearest to it (12 um): D
and SCD take that register's Q, RESET_B takes its reset net (``net2856``),
and the flop joins scan chain 6 between ``low_list[19]`` and
``high_list[19]``, whose SCD now takes the flop's Q. Eight pins change, two
spare cells are used and 748 stay free. The clock pins of the gate and the
flops stay where they were, on the same nets.

Run
---

eco-5 ran on 2026-12-25 in a clone of the project whose build is the
closing build of release 2.0 (slice-17, top-40, commit adb16e7), with the
example's files as committed here, at 8 threads. ``make eco-example`` took
10.4 minutes. Lines of every report are in ``excerpts/eco_example.txt``.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Step
     - Result
   * - ``make eco-top`` (patch, routing session with every other net
       held, splice, antenna check)
     - 8 pins reconnected, no cell added, moved or resized; 6 nets routed
       again on met1 to met3 (1 new, 5 existing, 469 um in all); 0
       antenna violations; 10 s
   * - ``make eco-masks``
     - only mcon, met1, via, met2, via2 and met3 differ from the release's
       GDS; li1, met4, met5 and every base layer are unchanged
   * - ``make eco-masks-bad``
     - fails on li1, as it must
   * - ``make scan-flush-eco``
     - 9 of 9 chains pass; chain 6 holds 2,414 flops (2,413 in the
       release), and 99 of the top's spare flops stay on no chain
   * - sign-off's placement, routing, antenna, parasitics, electrical,
       slack and clock checks on the patched top (``signoff run
       signoff/tc_top.toml -D top_build=build/tc_top_eco --only ...``)
     - all 7 pass (SIGNOFF PARTIAL, since the run leaves the other checks
       out); worst setup +0.262 ns and hold +0.096 ns, as in the release
   * - flat timing across both levels on the patched top
     - all four runs pass: setup +0.259 (func, ss) and +3.219 (shift, ss),
       hold +0.096 (ff) and +0.265 (ss), as in the release
   * - ``make eco-paths``: the worst setup and hold path through each
       reconnected pin, flat, on the patched top's extraction
     - all four runs pass. Worst hold at ff: +0.186 ns from the new flop's
       Q to ``high_list[19]``'s SCD and +0.219 ns from ``low_list[19]``
       into its D, in both modes; at ss +0.784 ns and more. Pins that only
       constants reach (GATE and both SCE pins, under case analysis) carry
       no path
   * - ``make eco-paths-bad``
     - fails with the gate's clock taken from the clock root's output, some
       3 ns ahead: hold -1.344 ns on the link out of the flop

The spare timing check of release 2.0 (``make spare-timing``) gave this
group's links with its nearest register, with no extracted wire, hold of
+0.277 ns into a spare flop and +0.168 ns out of one, at ff in function. The routed links of eco-5
run to other pins (into the flop from ``low_list[19]``, out of it to
``high_list[19]``) and read +0.283 ns into SCD and +0.186 ns out of Q on
the extraction, so the check's figures were not optimistic for this group.
One group is no measure of the other 113.

Not run
-------

- Sign-off's function, logic and deck checks on the patched top (bench,
  gatesim, equivalence with the RTL, structure, crossings, the frozen
  check, DRC and LVS), for which a change needs a configuration of its own
  with its RTL, as release 1.2 had. The example's flop has no function in
  the RTL.
- Power of the patched top.
