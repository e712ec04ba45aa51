Runs
====

Every run that decided something, in order. Timing is at ss_100C_1v60 with
5% derates, 0.4 ns setup uncertainty and scan flops swapped in. Up to top-3
clocks are ideal and parasitics come from placement, except in slice-3,
which has its clock tree and the router's estimate. From slice-4 and top-4
on, WNS and hold are sign-off's where it ran (slice-4, top-7), else the
flow's own figure on its extraction with propagated clocks, hold at
ff_n40C_1v95. Overflow is the global router's total over its adjusted
capacity, in tracks, after the clock tree where there is one. DRC is the
router's own count.

.. list-table::
   :header-rows: 1
   :widths: 14 22 9 9 9 11 8 18

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - slice-1
     - slice placement
     - +0.581
     - 0
     - +0.45
     - not run
     - not run
     - 15,768 cells, 52.6%
   * - slice-2
     - slice placement
     - +0.228
     - 0
     - +0.572
     - not run
     - not run
     - 16,152 cells, 53.3%
   * - slice-3
     - slice detailed route
     - +0.276
     - 0
     - +0.080
     - 0
     - 0
     - 16,152 cells before the tree
   * - top-study
     - top global route, scratch netlists
     - not timed
     - not timed
     - not timed
     - 3,539 (K 8), 5,410 (K 10)
     - not run
     - 2.70 x 1.51 mm die
   * - top-1
     - top global route
     - -0.344
     - -1.769
     - -0.076
     - 30,516
     - not run
     - 34,056 cells, 2.70 x 1.51 mm
   * - top-2
     - top global route
     - -0.093
     - -0.194
     - -0.103
     - 30,195
     - not run
     - 34,056 cells, 2.92 x 1.52 mm

   * - top-3
     - top global route
     - -0.088
     - -0.140
     - -0.036
     - 13,487
     - not run
     - 34,056 cells, 2.92 x 1.63 mm

   * - slice-4
     - slice sign-off, SIGNOFF PASS
     - +0.503
     - 0
     - +0.166
     - 0
     - 0
     - 16,106 cells, 54.7%
   * - top-4
     - top detailed route, stopped
     - not read
     - not read
     - not read
     - 3,085
     - 95
     - 2.92 x 1.75 mm
   * - top-5
     - top detailed route
     - not read
     - not read
     - not read
     - not read
     - 9
     - extraction refused
   * - top-6
     - top GDS, partial sign-off
     - +0.690
     - 0
     - +0.105
     - 4,225
     - 0
     - 31 slew misses
   * - top-7
     - top sign-off, whole, SIGNOFF FAIL
     - +0.595
     - 0
     - +0.096
     - not read
     - 0
     - 98,448 cells all levels, 57.1%
   * - top-8
     - top GDS
     - +0.720
     - 0
     - +0.106
     - not read
     - 0
     - no slew misses of its own
   * - top-9
     - top sign-off, stopped in DRC
     - +0.370
     - 0
     - +0.087
     - not read
     - 0
     - superseded
   * - top-10
     - top sign-off, stopped in DRC
     - +0.398
     - 0
     - +0.110
     - not read
     - 0
     - 8 slew misses
   * - top-11
     - top sign-off, whole, SIGNOFF FAIL
     - +0.408
     - 0
     - +0.110
     - not read
     - 0
     - 1 slew miss
   * - top-12
     - top sign-off, whole, SIGNOFF PASS
     - +0.562
     - 0
     - +0.099
     - not read
     - 0
     - 98,448 cells all levels, 57.4%

   * - top-13
     - top global route, SRAM group in one corner
     - -0.524
     - -1.468
     - -0.304
     - 14,100
     - not run
     - 4.287 mm², given up
   * - top-14
     - top GDS, SRAMs in two corner pairs
     - +0.717
     - 0
     - +0.113
     - 9,203
     - 0
     - 4.287 mm², flat skew 1.392 ns
   * - top-15
     - top sign-off, whole, SIGNOFF FAIL on the pending row alone
     - +0.338
     - 0
     - +0.106
     - 8,235
     - 0
     - 4.287 mm², flat skew 0.425 ns

   * - slice-5
     - slice sign-off, SIGNOFF PASS
     - +0.561
     - 0
     - +0.155
     - 0
     - 0
     - 16,106 cells, placement density 49.95%
   * - top-16, slice-6
     - ``make signoff`` from a clean checkout, SIGNOFF PASS at both levels
     - +0.338
     - 0
     - +0.106
     - 8,235
     - 0
     - 4.287 mm², 98,448 cells all levels
   * - slice-7
     - slice sign-off with 16 spare groups, all checks but the record
     - +0.452
     - 0
     - +0.169
     - 0
     - 0
     - 18,277 placed cells (240 spare), 207,714 um²
   * - top-17
     - top sign-off with 50 spare groups, all checks but the record and level
     - +0.460
     - 0
     - +0.099
     - 8,937
     - 0
     - 4.287 mm², 48,574 placed cells (750 spare), 517,656 um²
   * - top-18, slice-8
     - ``make signoff`` from a clean checkout of release 1.1, SIGNOFF PASS
       at both levels
     - +0.460
     - 0
     - +0.099
     - 8,937
     - 0
     - 4.287 mm², as top-17 and slice-7
   * - eco-1
     - release 1.2 patch stage on release 1.1's routed top, 14 spares;
       sign-off fails slew and capacitance on the 460 um set net and the
       frozen check's li1
     - +0.460
     - 0
     - +0.098
     - not reported
     - 0
     - as top-18, 35 nets rerouted
   * - eco-2
     - the set net driven by a spare ``buf_4``, 15 spares; the record row
     - +0.460
     - 0
     - +0.099
     - not reported
     - 0
     - as top-18, 36 nets rerouted
   * - eco-3, slice-9
     - ``make signoff`` from a clean checkout of release 1.2, SIGNOFF PASS
       for ``tc_slice`` and ``tc_top_eco``
     - +0.460
     - 0
     - +0.099
     - not reported
     - 0
     - as eco-2, 0 cells added or moved
   * - eco-4, slice-10
     - ``make signoff`` from a clean checkout of release 1.2.1 (testbench
       for every release), SIGNOFF PASS for ``tc_slice`` and
       ``tc_top_eco``, patched DEF at release 1.2's sum
     - +0.460
     - 0
     - +0.099
     - not reported
     - 0
     - as eco-3, same DEF and GDS
   * - slice-11 to slice-15, top-19 to top-25
     - release 2.0 layout runs on the flow's own figures
       (``power_recovery.rst``)
     - +0.116 (top-24)
     - 0
     - +0.099 (top-24)
     - not read
     - 0
     - 495,693 um² (top-24)
   * - slice-14, top-26
     - ``make signoff`` from a clean clone of release 2.0: ``tc_slice``
       SIGNOFF OPEN (power goal), ``tc_top`` SIGNOFF FAIL (one net's slew
       and capacitance)
     - +0.326
     - 0
     - +0.104
     - not read
     - 0
     - 4.287 mm², 495,762 um², 85.25 mW
   * - slice-16, slice-17, top-27 to top-36
     - release 2.0 layout runs after the closing run of cf02a14
       (``power_recovery.rst``)
     - +0.220 at sign-off (top-31)
     - 0
     - +0.099 (top-31)
     - not read
     - 0
     - 493,708 to 511,389 um²
   * - slice-17, top-37
     - ``make signoff`` from a clean clone of c06ee8b: ``tc_slice``
       SIGNOFF PASS, ``tc_top`` SIGNOFF OPEN (cell area goal)
     - +0.220
     - 0
     - +0.099
     - not read
     - 0
     - 4.287 mm², 505,873 um², 84.77 mW
   * - top-38 to top-41
     - release 2.0 layout runs after the closing run of c06ee8b
       (``power_recovery.rst``)
     - -0.411 to +0.107 on the flow's extraction; +0.262 at sign-off
       (top-40)
     - not read
     - +0.096 (top-40)
     - not read
     - 0
     - about 483,500 to 501,200 um²
   * - slice-17, top-40
     - ``make signoff`` from a clean clone of adb16e7: ``tc_slice`` and
       ``tc_top`` SIGNOFF PASS with their goals
     - +0.262
     - 0
     - +0.096
     - not read
     - 0
     - 4.287 mm², 495,602 um², 84.73 mW
   * - top-42, top-43
     - top layouts with the top's share of ``scan_en`` to the slices
       bounded (``scan_enable.rst``); not taken
     - -4.060 (top-42), +0.482 (top-43) on the flow's extraction
     - not read
     - +0.100, +0.098
     - not read
     - 0
     - 504,314 um² (top-43)
   * - slice-17, top-40 rebuilt
     - ``make signoff`` from a clean clone of c01e577 (release 2.0.1):
       the same DEF files, ``tc_slice`` and ``tc_top`` SIGNOFF PASS
     - +0.262
     - 0
     - +0.096
     - not read
     - 0
     - 4.287 mm², 495,602 um², 84.73 mW
   * - slice-17, top-40 rebuilt again
     - ``make signoff`` from a clean clone of 3f08148 (release 2.0.2): the
       same DEF and GDS files, ``tc_slice`` and ``tc_top`` SIGNOFF PASS
     - +0.262
     - 0
     - +0.096
     - not read
     - 0
     - 4.287 mm², 495,602 um², 84.73 mW
   * - eco-5
     - example metal-only change on top-40 (``make eco-example``): one
       spare group enabled, one flop on chain 6, sign-off's layout and
       timing checks pass on the patched top
     - +0.262
     - 0
     - +0.096
     - not reported
     - 0
     - as top-40, 0 cells added or moved
   * - recover-probe-2
     - power recovery probe on top-40 with sign-off's extraction of
       c01e577's closing run (``power_recovery.rst``); nothing written
       back
     - +0.259 before and after
     - 0
     - +0.097
     - not read
     - not routed
     - 494,911 um² by the probe's count, 0 cells changed
   * - recover-probe-3
     - power recovery probe on slice-17 with sign-off's extraction
       (``power_recovery.rst``); nothing written back, not taken
     - +0.558 before, +0.014 after
     - 0
     - +0.123, +0.122
     - not read
     - not routed
     - 207,209 to 205,754 um², 488 cells resized, 23 buffers added
   * - top-44
     - release 2.2's RTL with release 2.1's settings: every sign-off check
       but the cell-area goal (``faults_2_2.rst``)
     - +0.197
     - 0
     - +0.098
     - not read
     - 0
     - 502,224 um² (over the goal), 85.14 mW
   * - e1 to e4
     - trials on top-44's netlist: clock balance rules, ``-may_skew 0``,
       ``-clone_clock_gates`` (``faults_2_2.rst``); none taken
     - flow only
     - 0
     - flow only
     - not read
     - 0
     - 497,348 um² (e1, e4, insertion 6.05 ns by the flow) or as top-44
   * - top-45
     - the clock step splits the merge's two gates (e5 rebuilt): every
       sign-off check with the goals, record renewed
     - +0.141
     - 0
     - +0.103
     - not read
     - 0
     - 4.287 mm², 497,023 um², 84.65 mW

Records: ``faults_2_2.rst`` (release 2.2's four design faults, their runs, top-44, the trials and top-45), ``sram_views.rst`` (release 2.1's SRAM views and the timing of release 2.0's layout with them), ``handoff_sdc.rst`` (release 2.1's hand-off SDC and its check), ``power_recovery.rst`` (release 2.0's analysis and layout runs), ``release.rst`` (the release runs), ``slice.rst`` (slice-1 to slice-9; slice-10 is in ``eco.rst``), ``top.rst`` (top-study, top-1 to
top-18), ``eco.rst`` (eco-1 to eco-4, release 1.2's metal-only change and release 1.2.1), ``eco_example.rst`` (eco-5, the example change on release 2.0's top), ``scan_enable.rst`` (the timing of ``scan_en``, top-42 and top-43), ``handoff_1_1.rst`` (the hand-off checks), ``sizing.rst`` (the
choice of ``TOP_K``, and the area recovery that was not taken). Sign-off
and target script excerpts of the closing run of release 1.2 (slice-9,
eco-3) and the patch stage's reports are in ``excerpts/``, the lines of
release 1.2.1's closing run (eco-4) in ``excerpts/release_1_2_1.txt``, with the target
script lines of release 1.1's closing run in
``excerpts/targets_release_1_1.txt``, its spare reports in
``excerpts/spares_tc_slice.txt`` and ``excerpts/spares_tc_top.txt``, and
top-12's target script lines in ``excerpts/targets_top12.txt``. In the
patch runs the global router on the 36 changed nets reports no overflow
figure, only its routed length.
