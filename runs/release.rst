Release 2.2
===========

Release 2.2 mends four faults of the top's function (``faults_2_2.rst``)
and lays the top out anew, at layout revision 0x03. The slice's RTL does
not change, and its layout is rebuilt with release 2.0's sums. Lines of the
closing run are in ``excerpts/release_2_2.txt``, written by
``scripts/release_excerpt.sh``.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Run
     - Time
     - Result
   * - ``make signoff`` in a clean clone of f04245f with an empty
       ``build/`` and HOME, at 8 threads, with the locked files beside it
       (slice-17, top-45)
     - 35.0 min, the first 12 beside ``.ci/run``
     - the slice's DEF and GDS equal release 2.0's by their MD5 sums and
       the top's equal top-45's (below); ``tc_slice`` SIGNOFF PASS (29
       checks, 5.4951 mW, setup +0.562 and hold +0.155 ns) and ``tc_top``
       SIGNOFF PASS (31 checks, 84.646 mW and 497,023 um² within their
       goals, setup +0.141 and hold +0.103 ns), each figure as in top-45's
       record run. Every own script passes and every bad-input run fails:
       the spare groups on a moved cell and a flop clocked through another
       cell, the spare timing with a gate on an early leaf (-0.499 ns) and
       on the clock root (-1.412 ns), the SRAM paths with a 7 ns pulse
       width (-0.924 ns), ``scan_en`` with a 49 ns budget, the model check
       on an edited model, and the hand-off SDC check on a file that
       sources the installation, on the slow corner's file at ff (up to
       2.6 ps apart) and on the SRAM derate set on the library cell (read
       capture setup 35.0 ps apart).
       ``signoff: every level and script passed``
   * - ``signoff run signoff/tc_slice.toml --release`` in the same clone
     - 7.7 min, beside the top's
     - SIGNOFF PASS, 29 checks, every figure as in the closing run
   * - ``signoff run signoff/tc_top.toml --release`` in the same clone
     - 15.9 min, beside the slice's
     - SIGNOFF PASS, 31 checks, every figure as in the closing run
   * - ``signoff lock`` on the release records
     - seconds
     - LOCK PASS
   * - ``.ci/run`` in a clean clone of f04245f with an empty HOME
     - 12.1 min, beside ``make signoff``
     - passed (exit 0; flow: 15 passed, 0 failed)
   * - ``.ci/run`` in a clean clone of 5c288cc (the release records) with
       an empty HOME, run alone
     - 11.5 min
     - passed (exit 0; flow: 15 passed, 0 failed)

The layout that release 2.2 ships, by the MD5 sums of the closing run:

.. code-block:: text

   af161d97be41dc147f5155cce4945e9e  build/tc_slice/9_final.def
   9127eb12fd70bdfb164f37793be5c7c7  build/tc_top/9_final.def
   6caa3c596fbedc63c5f0cf0ffa7af361  build/tc_slice/tc_slice.gds
   e0412c87bce58ebcdaf225c5d34506bf  build/tc_top/tc_top.gds

Own scripts of the closing run on the top (top-45): flat setup +0.139 ns
(func) and +1.783 ns (shift, the reset bypass into a slice) at ss, hold
+0.103 ns at ff and +0.322 ns at ss in both modes; insertion 5.358 ns,
core skew 0.439 ns, tap spread 0.032 ns, hold buffers 1.71% of the top's
cell area and 0.20% of the slices'; scan flush 9 of 9 chains (2,422 and
2,423 flops, 71 on ``hclk``) and 2 of 2 in the slice; spare links +0.098
ns at ff and +0.614 ns at ss; ``scan_en`` +36.163 ns of setup and +0.285
ns of hold over 19,862 endpoints at the shift period; the SRAMs' read
capture +3.482 ns, pulse width +4.094 ns and period +8.536 ns at ss and
port 0 hold +0.133 ns at ff; the models within 8 ps of flat timing (1 ps
on ``in_lane``); the hand-off SDC in 13 runs equal to the source
constraints. Outside ``make signoff``, on the same layout in the working
build: ``make scan-enable-timing-func`` (-1.337 ns at the functional
period, 7,477 endpoints, not required) and ``make metal-density`` (top at
most 26.3% on met1 and 22.7% on met5). Not run for this release: ``make
eco-example`` and ``make eco-paths``, which belong to release 2.0's layout
(at ``v2.0.1`` to ``v2.1``); a clean ``make signoff`` of the commits after
f04245f, which add records and documents only.

Release 2.1
===========

Release 2.1 keeps release 2.0's layout of both levels and times the SRAM at
each corner with a view of that corner (``sram_views.rst``), and the
hand-off carries a plain SDC of each level, mode and corner that times
both routed levels alone as the source constraints do
(``handoff_sdc.rst``). Release 2.0's routed layout passed with the corner
views before any layout run, so no layout changed: the layout revision
stays 0x02. Lines of the closing run are in ``excerpts/release_2_1.txt``,
written by ``scripts/release_excerpt.sh``.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Run
     - Time
     - Result
   * - ``make signoff`` in a clean clone of 6fd1fc7 with an empty
       ``build/`` and HOME, at 8 threads
     - 34.5 min
     - both DEF files and both GDS files equal release 2.0's by their MD5
       sums (below); ``tc_slice`` SIGNOFF PASS (28 checks, 5.4951 mW,
       setup +0.562 and hold +0.155 ns) and ``tc_top`` SIGNOFF PASS (30
       checks, 84.735 mW, 495,600 um², setup +0.262 and hold +0.096 ns),
       each figure as in release 2.0; the clone had no locked files
       beside it, so ``lock`` was not applicable there. Every own script
       passes and every bad-input run fails: the SRAM paths with a 7 ns
       pulse width (-0.874 ns), the hand-off SDC check on a file that
       sources the installation, on the slow corner's file at ff (13
       figures, up to 8.2 ps apart) and on the SRAM derate set on the
       library cell (read capture setup 39.0 ps apart).
       ``signoff: every level and script passed``
   * - ``signoff run signoff/tc_slice.toml --release`` in the same clone,
       with the locked files beside it
     - 5.9 min, beside the top's
     - SIGNOFF PASS, 29 checks, every figure as in the closing run
   * - ``signoff run signoff/tc_top.toml --release`` in the same clone,
       with the locked files beside it
     - 17.9 min, beside the slice's
     - SIGNOFF PASS, 31 checks, every figure as in the closing run
   * - ``signoff lock`` on 6fd1fc7
     - seconds
     - LOCK PASS
   * - ``.ci/run`` in a clean clone of 1b2c89a (the release records) with
       an empty HOME, run alone
     - 10.5 min
     - passed (exit 0; flow: 15 passed, 0 failed)

The layout that release 2.1 ships, by the MD5 sums of the closing run:

.. code-block:: text

   af161d97be41dc147f5155cce4945e9e  build/tc_slice/9_final.def
   ef1557091e08e98e55495ac300fe6da2  build/tc_top/9_final.def
   6caa3c596fbedc63c5f0cf0ffa7af361  build/tc_slice/tc_slice.gds
   82eb981feaa18f394be0a3f93ade5545  build/tc_top/tc_top.gds

``make signoff`` wrote the hand-off and ran its clock view check, the
model comparison and the hand-off SDC check, each with its failing run.
Not run for this release: ``make eco-example`` and ``make eco-paths``,
last run for release 2.0.1 on the same layout; a clean ``make signoff`` of
the commits after 6fd1fc7, which add records, documents and the excerpt
script. The SRAM's corner views are derived, not characterized, so the
figures through the macros are estimates (``sram_views.rst``).

Release 2.0.2
=============

Release 2.0.2 keeps release 2.0's layout of both levels and adds checks,
probes and documents: the bench's stimulus guard and clear sweep seen
failing on bad inputs (``make check-guards-bad`` in ``make check``), the
spare timing check seen failing on an early leaf, power recovery probes of
both routed levels on sign-off's extraction (``power_recovery.rst``,
recover-probe-2 and recover-probe-3), the metal density of both GDS files
(``make metal-density``) and the integration notes' statement that each
corner's slice view is written in a run of its own. Lines of the runs are
in ``excerpts/release_2_0_2.txt``.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Run
     - Time
     - Result
   * - ``make signoff`` in a clean clone of 3f08148 with an empty
       ``build/`` and HOME, at 8 threads
     - 36.7 min
     - both DEF files and both GDS files equal release 2.0.1's closing
       build by their MD5 sums; ``tc_slice`` SIGNOFF PASS (29 checks,
       5.495 mW, setup +0.562 and hold +0.155 ns) and ``tc_top`` SIGNOFF
       PASS (31 checks, 84.73 mW, 495,602 um², setup +0.262 and hold
       +0.096 ns), as in release 2.0; every own script passes and every
       bad-input run fails, the spare timing check with hold -0.473 ns on
       the early leaf and -1.397 ns on the clock root.
       ``signoff: every level and script passed``
   * - ``signoff run signoff/tc_slice.toml --release`` in the same clone
     - 8.5 min, beside the top's
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/tc_top.toml --release`` in the same clone
     - 25.2 min, beside ``.ci/run``
     - SIGNOFF PASS, 31 checks
   * - ``signoff lock`` on 6f9c1a2
     - seconds
     - LOCK PASS
   * - ``.ci/run`` in a clean clone of 6f9c1a2 with an empty HOME
     - 14.5 min, beside the release runs
     - passed, with ``make check-guards-bad``
   * - ``.ci/run`` in a clean clone of 498ccaa (the tag's commit) with an
       empty HOME, run alone
     - 11.1 min
     - passed
   * - ``signoff lock`` on 498ccaa
     - seconds
     - LOCK PASS
   * - ``make metal-density metal-density-bad`` on c01e577's build, whose
       GDS files equal 3f08148's
     - 3.9 min
     - passes (at most 30.6%, met1 in the slice), and fails on the slice
       with a met2 sheet

``make signoff`` writes the hand-off and runs its clock view check and
model comparison. Not run for this release: a clean ``make signoff`` of
the commits after 3f08148, which add make targets outside ``make signoff``
and documents, and ``make eco-example``, last run for release 2.0.1.

Release 2.0.1
=============

Release 2.0.1 keeps release 2.0's layout of both levels and adds checks
and documents: a checker on the ``test_mode`` multiplexers in the bench's
runs, the slice's configuration bus in the interface document with a
bench at the slice's own ports, the timing of ``scan_en`` as a signal in
``make signoff`` (``scan_enable.rst``), the example metal-only change on
release 2.0's top (``eco_example.rst``) and the release tags of 1.0 to
1.2.1 set again. Lines of the runs are in ``excerpts/release_2_0_1.txt``.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Run
     - Time
     - Result
   * - ``make signoff`` in a clean clone of c01e577 with an empty
       ``build/``, at 8 threads
     - 34.7 min
     - both DEF files equal release 2.0's closing build by their MD5 sums;
       ``tc_slice`` SIGNOFF PASS (29 checks, 5.495 mW, setup +0.562 and
       hold +0.155 ns) and ``tc_top`` SIGNOFF PASS (31 checks, 84.73 mW,
       495,602 um², setup +0.262 and hold +0.096 ns), as in release 2.0;
       the slice's mutant check counts the read-strobe mutant caught by
       the configuration bench; every own script passes, ``make
       scan-enable-timing`` among them (setup +36.527 ns at ss, hold
       +0.239 ns at ff), and the bad-input runs fail.
       ``signoff: every level and script passed``
   * - ``signoff run signoff/tc_slice.toml --release`` in the same clone
     - 7.9 min, beside the top's
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/tc_top.toml --release`` in the same clone
     - 22.1 min
     - SIGNOFF PASS, 31 checks
   * - ``signoff lock`` on c01e577
     - seconds
     - LOCK PASS
   * - ``.ci/run`` in a clean clone of c01e577 with an empty HOME
     - 11.1 min
     - passed
   * - ``make eco-example`` (eco-5) on release 2.0's build
     - 10.4 min
     - passes (``eco_example.rst``)

Release 2.0
===========

Release 2.0 is an all-layer release of both levels with release 1.2's
function in ``rtl/`` and layout revision 0x02. Its layout keeps release
1.1's spare groups, clocks each group's flops through the group's own gate
and takes back the power and area that the spares cost
(``power_recovery.rst``). Releases 1.1 and 1.2 are rebuilt from tag
``v1.2.1`` (commit 34f7307).

Tags
----

Each release tag and the commit that it stands on. A tag stands on the
last commit of the release's documents, after the commit that its closing
run built. The tags of releases 1.0 to 1.2.1 were found missing from the
repository on 2026-12-25 and were set again on the commits that these
records name; the tags of releases 1.0 to 2.0.2 were found missing again
on 2026-12-25, later that day, and were set again the same way, and so
were those of releases 1.0 to 2.1 on 2026-12-25 once more.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22

   * - Tag
     - Commit
     - Built from
   * - ``v2.2``
     - the commit that records the ``.ci/run`` of 5c288cc
     - f04245f
   * - ``v2.1``
     - 0fb3b80
     - 6fd1fc7
   * - ``v2.0.2``
     - 498ccaa
     - 3f08148
   * - ``v2.0.1``
     - 8450f95
     - c01e577
   * - ``v2.0``
     - eaaa309
     - adb16e7
   * - ``v2.0-rc1``
     - bddb844
     - c06ee8b
   * - ``v1.2.1``
     - 34f7307
     - 34f7307
   * - ``v1.2``
     - dcf210d
     - 864cd8f
   * - ``v1.1``
     - 2546581
     - 140ee21
   * - ``v1.0``
     - 2c5e17a
     - 27e5401

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Run
     - Time
     - Result
   * - ``make signoff`` in a clean clone of adb16e7 with an empty
       ``build/`` and HOME, at 8 threads (slice-17, top-40)
     - 37.5 min, beside ``.ci/run``
     - ``tc_slice`` SIGNOFF PASS (29 checks, power 5.495 mW); ``tc_top``
       SIGNOFF PASS (31 checks, power 84.73 mW and cell area 495,602 um²
       within their goals); spare groups and spare timing pass and fail
       on their bad inputs; scan flush passes at both levels; flat timing,
       clock targets and layout targets pass; the hand-off is written, its
       clock view passes and the model comparison passes and fails on its
       edited model. ``signoff: every level and script passed``. Every
       sign-off figure of the top equals that of top-40's record run
   * - ``signoff run signoff/tc_slice.toml --release`` in the same clone
     - 9.5 min, beside the top's
     - SIGNOFF PASS, 29 checks
   * - ``signoff run signoff/tc_top.toml --release`` in the same clone
     - 22.6 min
     - SIGNOFF PASS, 31 checks
   * - ``.ci/run`` in a clean clone of adb16e7 with an empty HOME
     - 11.8 min, beside ``make signoff``
     - passed
   * - ``.ci/run`` in clean clones of eaaa309 (the tag) and 62a6792 (the
       recovery probe and the extraction comparison added), empty HOME
     - 11.0 and 11.4 min
     - passed
   * - ``signoff lock`` on adb16e7
     - seconds
     - LOCK PASS
   * - earlier closing runs: cf02a14 (slice-14, top-26), a8fd075
       (slice-17, top-31) and c06ee8b (slice-17, top-37)
     - 34.5, 33 and 32.9 min
     - cf02a14: slice open on power (5.509 mW), top failed on one net's
       slew and load, flat shift timing 0.443 ns short on the reset
       bypass, model comparison 70 ps on ``in_lane`` setup. a8fd075: slice
       SIGNOFF PASS, top failed on one met4 hole (m4.7), on its area
       (505,870 um²) and on its record. c06ee8b: slice SIGNOFF PASS and
       ``--release`` PASS, top SIGNOFF OPEN on its cell area goal alone
       (505,873 um²), every own script passing; tagged ``v2.0-rc1``

The tag ``v2.0`` stood on the documents of c06ee8b's run (bddb844) while
the top was open; it now names the documents of adb16e7's run, and
bddb844 keeps the tag ``v2.0-rc1``.

Release 1.2 against 2.0
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (eco-4, slice-10)
     - Release 2.0 (top-40, slice-17)
   * - power, top and slice
     - 88.55 and 5.780 mW
     - 84.73 and 5.495 mW
   * - top cell area
     - 517,656 um²
     - 495,602 um²
   * - setup, top and slice (sign-off)
     - +0.460, +0.452 ns
     - +0.262, +0.562 ns
   * - hold, top and slice (sign-off)
     - +0.099, +0.169 ns
     - +0.096, +0.155 ns
   * - flat setup at ss, func and shift
     - +0.452 ns (func)
     - +0.259 and +3.219 ns
   * - flat hold, ff
     - +0.093 ns
     - +0.096 ns
   * - insertion, core skew, tap spread
     - 5.399, 0.437, 0.029 ns
     - 5.519, 0.503, 0.015 ns
   * - timing models, worst ``in_lane`` difference
     - within 50 ps
     - 1 ps
   * - IR drop, top and slice
     - 0.18%, 0.005%
     - 0.18%, 0.008%

Power by category, from sign-off's per-instance power of each run
(``scripts/power_split.py``; release 1.2's slice is release 1.1's,
top-26 and slice-14 are the closing run of cf02a14, top-37 that of c06ee8b
and top-40 the release's):

.. list-table::
   :header-rows: 1

   * - Category
     - Top 1.2 mW
     - Top-26 mW
     - Top-37 mW
     - Top-40 mW
     - Slice 1.2 mW
     - Slice-14 mW
     - Slice-17 mW
   * - spare cells
     - 0.486
     - 0.109
     - 0.109
     - 0.109
     - 0.156
     - 0.035
     - 0.035
   * - clock leaves that reach spare pins
     - 1.489 (59)
     - 1.758 (77)
     - 1.900 (81)
     - 1.722 (84)
     - 0.220 (22)
     - 0.160 (12)
     - 0.159 (12)
   * - clock tree, other
     - 11.723
     - 9.483
     - 8.687
     - 8.944
     - 1.919
     - 1.837
     - 1.826
   * - repair's cells
     - 3.634
     - 3.800
     - 3.871
     - 3.915
     - 0.184
     - 0.180
     - 0.181
   * - rest
     - 28.105
     - 28.063
     - 28.225
     - 28.066
     - 3.302
     - 3.296
     - 3.294
   * - own cells in all (the top's with the SRAMs' Liberty power)
     - 45.437
     - 43.213
     - 42.793
     - 42.754
     - 5.780
     - 5.509
     - 5.495

Not run
-------

Simulation of the final netlists with back-annotated delays and any timing
of the SRAM beyond its typical view were not run. A recovery of the
repair's cells on the routed top was run as a probe only (``make
recover-probe-top`` on top-40) and changed no cell.

Release 1.2.1
=============

The release is tagged ``v1.2.1`` on commit 34f7307, which its closing run
built. Later commits change documents, run records and one more bad-input
run of ``make check`` only. It is release 1.2's layout with a testbench
that serves every release: the testbench takes the layout revision (ID
bits 7:0) from each design's bench settings, applies the same stimulus at
every revision and checks the function of that revision, so only the RTL
of its own revision passes. ``eco/release_1_2.patch`` keeps the RTL change
alone, and ``make signoff`` holds the patched top's DEF to release 1.2's
sum (``release_1_2.md5``). Release 1.2 is rebuilt from this tag, because an
older commit's ``tb/`` does not pass the testbench that the lock holds.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Run
     - Time
     - Result
   * - ``make signoff`` in a clean clone of 34f7307 with an empty
       ``build/``, at 8 threads (slice-10, eco-4)
     - 32 min
     - base at release 1.1's sums, patched DEF at release 1.2's sum (both
       comparisons seen failing on an edited DEF), SIGNOFF PASS for
       ``tc_slice`` (28 checks) and ``tc_top_eco`` (32 checks); mask
       comparison, scan flush, flat timing, clock targets and layout
       targets pass. ``signoff: every level and script passed``
   * - ``signoff run signoff/tc_slice.toml --release`` in the same clone
     - 7 min
     - SIGNOFF PASS, 28 checks
   * - ``signoff run signoff/tc_top_eco.toml --release`` in the same clone
     - 23 min
     - SIGNOFF PASS, 32 checks
   * - ``make handoff``, ``make handoff-clock-check``, ``make
       model-check``, ``make model-check-bad`` in the same clone
     - 1 min
     - all pass; 42 views, each with eco-3's MD5 sum apart from the
       six SPEF files, whose ``*DATE`` line alone differs
   * - ``.ci/run`` in a clean clone of 34f7307 with an empty ``HOME``
     - 15.8 min
     - exit 0, ``flow: 14 passed, 0 failed``; the bench on release 1.1's
       RTL at revision 00 and on the patched copy at 01, coverage and
       mutants on both, and the three bad-revision runs failing as they
       must. The signoff command's parallel jobs were set to 6 instead of
       12 because the ``make signoff`` above ran beside it.

Release 1.2 against 1.2.1
-------------------------

Every figure of the two sign-off reports equals release 1.2's closing run
(eco-3, slice-9) apart from the bench's simulation time, and the patched
top's DEF, netlist and GDS, the slice's GDS and the reports of the own
scripts are the same files (``eco.rst``, eco-4). The testbench at 34f7307:
12 runs a design, coverage 100% of lines and branches at both levels and
on the patched copy, mutants 30 of 30 and 20 of 20 at the top on both
RTLs, 30 of 30 and 19 of 20 in the slice (the read strobe of
``tb/mutants.rst``), from the ``.ci/run`` of 34f7307.

Not run
-------

- ``signoff lock`` with the testbench in the lock, which holds only the
  limits files so far.
- A bad input for the testbench's own stimulus check (a first-cycle
  ``fast_bcr`` that finds crossing 0) and for the clear sweep's check on
  the other STATUS bits. Neither has been seen failing.
- As for release 1.2: no simulation of the patched netlist with
  back-annotated delays, and no SRAM timing beyond its typical view.

Release 1.2
===========

The release was built from commit 864cd8f. Later commits up to the tag
``v1.2`` change documents and run records only. It adds STATUS bit 3
``orbit_error`` and the layout revision in ID to release 1.1's routed top
in metal only, on 15 of its spare cells (``eco.rst``). ``rtl/``, the
testbench, the model, the constraints and the layout flow are those of
release 1.1, and the change of RTL and bench is ``eco/release_1_2.patch``.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Run
     - Time
     - Result
   * - ``make signoff`` in a clean clone of 864cd8f with an empty
       ``build/``, at 8 threads (slice-9, eco-3)
     - 43 min
     - release 1.1 rebuilt to its sums, the patch stage, SIGNOFF PASS for
       ``tc_slice`` (28 checks) and ``tc_top_eco`` (32 checks); mask
       comparison, scan flush, flat timing, clock targets and layout
       targets pass. ``signoff: every level and script passed``
   * - ``make handoff`` in the same clone
     - 13 s
     - 42 views of the slice and the patched top in ``build/handoff/``,
       listed with sizes and MD5 sums in ``manifest.txt``; the slice's LEF
       and Liberty views have release 1.1's sums
   * - ``make handoff-clock-check``, ``make model-check``, ``make
       model-check-bad``
     - 44 s
     - all pass, the slow corner's ``in_lane`` hold 49.6 ps optimistic
       against the 50 ps bound (49.9 ps in release 1.1)
   * - ``signoff run signoff/tc_slice.toml --release``
     - 7 min
     - SIGNOFF PASS, 28 checks
   * - ``signoff run signoff/tc_top_eco.toml --release``
     - 24 min
     - SIGNOFF PASS, 32 checks
   * - ``.ci/run`` in a clean clone of 4ecfa7a with an empty ``HOME``
     - 16.5 min
     - exit 0, ``flow: 14 passed, 0 failed``; the bench, coverage and
       mutants on both release 1.1's RTL and the patched copy

Release 1.1 against 1.2
-----------------------

The figures are in ``eco.rst``. No cell was added, removed, resized or
moved, the masks that changed are mcon, met1 to met4 and via to via3, and
setup, hold, power, IR drop and the clock figures of the top stayed within
3 ps, 0.01 mW and 0.01 points of release 1.1's.

Not run
-------

- No simulation of the patched netlist with back-annotated delays.
- Release 1.1's own top configuration on the rebuilt base, whose DEF is
  held to release 1.1's signed-off one by its MD5 sum instead.
- The SRAM's timing at the slow and fast corners rests on its typical view
  with a 10% derate.

Release 1.1
===========

The release was built from commit 140ee21. Later commits up to the tag
``v1.1`` change documents and run records only. It adds 16 spare groups to
each slice and 50 to the top, placed after global placement and legalized
with the rest (``doc/floorplan.rst``), and closes four findings on the
release 1.0 hand-off: the top's timing models are written from a views SDC,
the clock view runs on its own, the top's models are compared with flat
timing, and the bench's seconds a run follow the measured time. Nothing
else changed in RTL, testbench, constraints or limits.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Run
     - Time
     - Result
   * - ``make signoff`` in a clean clone of 140ee21 with an empty
       ``build/``, at 8 threads (slice-8, top-18)
     - 29 min
     - SIGNOFF PASS for ``tc_slice`` (28 checks) and ``tc_top`` (31
       checks); scan flush, flat timing, clock targets and layout targets
       pass. ``signoff: every level and script passed``
   * - ``make handoff`` in the same clone
     - 11 s
     - 42 views in ``build/handoff/``, spare lists included, listed with
       sizes and MD5 sums in ``manifest.txt``
   * - ``make handoff-clock-check``, ``make model-check``, ``make
       model-check-bad``
     - 41 s
     - all pass (``runs/handoff_1_1.rst``)
   * - ``signoff run signoff/tc_slice.toml --release``
     - 6 min
     - SIGNOFF PASS, 28 checks
   * - ``signoff run signoff/tc_top.toml --release``
     - 23 min
     - SIGNOFF PASS, 31 checks
   * - ``.ci/run`` in a clean clone of fbb2586 with an empty ``HOME``
     - 9.3 min
     - exit 0, ``flow: 14 passed, 0 failed``

Release 1.0 against 1.1
-----------------------

Sign-off figures are from top-16 and slice-6 (1.0) and top-18 and slice-8
(1.1). Flat timing and the clock figures are from ``make flat-timing`` and
``make clock-targets`` of the same runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0
     - 1.1
   * - placed cells, slice and top
     - 17,844 and 43,263
     - 18,277 and 48,574
   * - spare cells, slice and top
     - none
     - 240 and 750
   * - cell area, slice and top (um²)
     - 204,496 and 487,520
     - 207,714 and 517,656
   * - slice placement density, routed utilization
     - 49.95%, 54.4%
     - 49.95%, 55.2%
   * - power, typical corner, slice and top
     - 5.39 mW and 84.2 mW
     - 5.78 mW and 88.6 mW
   * - setup slack, slice, top, flat
     - +0.561, +0.338, +0.337 ns
     - +0.452, +0.460, +0.452 ns
   * - hold slack, slice, top, flat
     - +0.155, +0.106, +0.061 ns
     - +0.169, +0.099, +0.093 ns
   * - insertion, core skew, tap spread
     - 5.257, 0.425, 0.029 ns
     - 5.397, 0.434, 0.029 ns
   * - hold buffers, share of cell area
     - 0.80%
     - 1.04%
   * - DRC, LVS, both levels
     - 0, clean
     - 0, clean

The spares cost 4.3 mW, most of it in the top's clock tree, where the tree
builder gave each group's clock sinks a leaf buffer of their own
(``top.rst``, top-17). The top's cell area grew by 30,136 um², of which the
spares are 8,195 um² and the rest is logic that the repair rebuilt after
the tree.

Not run
-------

- No simulation of the final netlists with back-annotated delays.
- No metal-only change on the spares. The next release makes one, judged
  by sign-off's frozen check on this release's routed database.
- The SRAM's timing at the slow and fast corners rests on its typical view
  with a 10% derate.
- The model check at the typical corner.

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
