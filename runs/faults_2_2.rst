Release 2.2: four design faults and the top laid out again
==========================================================

Release 2.2 mends four faults of release 2.1's top and a constraints
comment, and lays the top out anew (top-44, top-45). The slice's RTL does
not change and its layout is rebuilt with release 2.0's DEF and GDS sums.
Each fault has a run of the project's own bench that fails on release
2.1's RTL (commit 0fb3b80) and passes on the mended RTL. The before runs
used a copy of that commit's ``rtl/`` outside the tree, the after runs the
commits named below.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Fault
     - Cause
     - Mend (commit)
   * - numbers at a counter restart
     - fast control numbered the event leaving the slices from the counter
       of the current crossing less ``SLICE_CROSSINGS``, so the five events
       in flight at a restart took numbers of the new count
     - ``count_line`` carries each aligner pass's counter beside its offset,
       and the number comes from them (bc95e86)
   * - event 2 after an offset change
     - the packer chose its limit from the number of the frame that it
       packed, which puts event 2 at offset 0 only when events 0, 1 and 2
       follow each other
     - fast control flags the event one and two crossings before an event
       2, the flags ride through the merge, and the packer takes limit 0
       and 120 from them (bc95e86)
   * - ``hresetn`` into the core half
     - ``u_ahb_reset_sync`` was cleared directly by ``hresetn``, so
       ``ahb_up`` fell between ``core_clk`` edges into ``access_start``
     - the synchronizer samples ``hresetn`` as data and the core reset
       clears it (f489056)
   * - ``core_rst_n`` into the AHB half
     - ``u_core_reset_sync`` was cleared directly by ``core_rst_n``, so
       ``core_ready`` fell between ``hclk`` edges into ``hresp``,
       ``hreadyout`` and ``hrdata``
     - the armed flag, which the core reset clears at once, crosses in a
       synchronizer without a reset (f489056)
   * - the SRAM derate's comment
     - it still said that the macro had a typical view only
     - it gives the reason that stands (53cc417)

Runs before and after
---------------------

The stream bench (``tests/benches/tc_top_stream_tb.sv``) is an extra bench
of the top's sign-off configuration, where coverage and mutants run it, and
``make sim-stream`` runs it in the simulator. The edge checker
(``tests/checks/tc_edge_check.sv``) is bound to ``ahb_up`` and
``core_ready`` in every run of ``make sim-bench``.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Run
     - Release 2.1's RTL
     - Mended RTL
   * - stream ``restart``
     - fails, 93 errors, first "frame in crossing 51 (out_lane cycle 442,
       offset 24) carries event 230, expected 50 (counter 51, offset 0)"
     - passes: 512 frames, 16 of event 2, 18 restarts
   * - stream ``step_1``, ``step_2``, ``step_3``
     - fail, 194 to 198 errors, first "frame in crossing 55 (out_lane cycle
       470, offset 120) carries event 228 inside the window of CONTROL
       write 0, which expects 52 (offset 2) or 53 (offset 1)"
     - pass: 1,133 frames each, 29 of event 2, 28 or 29 writes
   * - stream ``wrap``
     - fails, 6 errors: "of event 3563 has N 13, the limit rule gives 12",
       "leaves no room under limit 0", event 2 at offsets 120 and 24
     - passes: 7,166 frames, 4 of event 2, 2 writes at orbit wraps
   * - ``make sim-bench`` with the edge checker
     - 6 of 12 runs fail on it: ``slips_c`` and ``skew`` (``core_ready``, 3
       of 7 changes between edges), ``lock`` (``ahb_up`` 1 of 2,
       ``core_ready`` 1 of 3), ``reset_core`` (``core_ready`` 26 of 55),
       ``reset_ahb`` (``ahb_up`` 27 of 54), ``ahb`` (``core_ready`` 1 of
       3); the locked bench's own checks pass
     - all 12 pass, no change between edges (1 to 55 changes judged a run)

The locked bench passes its twelve runs on the mended RTL in the simulator
and in sign-off. ``make check-stream-bad`` and ``make
check-reset-edges-bad`` (both in ``make check``) rebuild each old rule from
the current files and must see the new checks fail: ``restart`` on the old
numbering, ``step_1`` on the old limits, ``reset_ahb`` on the old core half
and ``reset_core`` on the old AHB half. On the old numbering alone the
``wrap`` run passes, since it has no restart, and on the old limits alone
``restart`` also fails, since every frame of event 1 there has all 16
cells.

The start of the ERROR after a core reset, which the interface now gives
as the third ``hclk`` edge after ``core_rst_n`` falls, was read off a
scratch simulation outside the tree: eight reads of ID, with the core
reset asserted 6 ns after edges 0 to 7 of their data phase, each answered
ERROR from the third edge after the fall. The locked bench's ``reset_core``
sweep accepts either outcome of such a transfer and passes.

The edge checker judges a change only while ``test_mode`` is 0 and the
domain's own reset is released, since that reset clears the domain's flops
between edges by design; judged without that rule, the mended ``ahb_up``
fails at every core reset, the bench's first one included. The stream
bench finds the crossing in which a CONTROL write takes effect from the
headers, within a window from the crossing that takes the write to one
crossing after its OKAY; the design switched three to four crossings after
the write was taken.

Layout
------

The mended RTL synthesizes to 34,300 cells, 6,942 registers and 2,325 um²
more than release 2.1's (34,166 and 6,866). Its first layout, top-44 at 8
threads with release 2.1's settings, met every sign-off check but the
top's cell-area goal:

::

    FAIL  goals        5 of 6 items passed, 0 s
            fail cell_area_um2: 5.0222e+05 (at most 5e+05)
    figures: ... cell_area_um2=5.0222e+05 ... power_mw=85.144 ...
             setup_slack_ns=0.19657 hold_slack_ns=0.097772 ...

The netlist accounts for a third of the growth. The rest was hold repair:
1,237 delay cells against 754, of which 886 on the merge's capture of the
slices' lists and sums. By the sign-off extraction the top's registers
were clocked 0.14 ns after the slices' (0.06 ns in release 2.1), insertion
was 5.861 ns and core skew 0.638 ns. The placer had put the merge's event,
validity and resync registers beside fast control and the packer, 319 and
387 um east of the merge's lists: 45 of the 2,168 registers behind
``u_gate_second`` and 30 of the 1,344 behind ``u_gate_first``. The tree
below each gate is balanced to its furthest register, so both grew by 0.3
ns (1.81 to 2.12 and 2.10 to 2.43 ns), the top's tree is balanced to its
latest gate, and the H was delayed to match.

Trials in build folders of their own, judged on the flow's final report
and the placed and routed DEF:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Trial
     - Change
     - Result
   * - e1
     - clock balance keeps a delay cell that overshoots where it brings the
       means closer
     - 497,348 um², but insertion 6.052 ns by the flow's estimate (a
       clkdlybuf4s50 ahead of the H and a slower branch root). Taken back
   * - e2
     - ``-may_skew 0`` on the tree builder
     - the same DEF as top-44. Taken back
   * - e3
     - ``-clone_clock_gates`` on the tree builder
     - the same DEF as top-44. Taken back
   * - e4
     - clock balance takes the delay cell that brings the means closest
     - the same layout as e1. Taken back
   * - e5
     - a gate whose registers lie in two groups more than 150 um apart
       gets a copy for the smaller group (``flow/top/clock.tcl``)
     - splits the two merge gates alone; trees 1.78 and 1.92 ns below
       them, branch 2.94 to 3.17 ns, means 0.007 ns apart, 497,023 um²,
       420 delay cells on the merge's inputs. Taken (775d18f)

top-45 is e5 rebuilt in ``build/tc_top`` at 8 threads (DEF MD5 9127eb12,
equal to e5's). Sign-off passed every check, goals included; its record
check failed only on ``excepted_endpoints`` (14,059 against 13,921), since
the new registers' reset pins come under the core reset's bound, and the
record was renewed from top-45.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - top-40 (release 2.1)
     - top-44
     - top-45
   * - cell area, um²
     - 495,602
     - 502,224
     - 497,023
   * - power, typical, mW
     - 84.73
     - 85.14
     - 84.65
   * - setup, ss (sign-off), ns
     - +0.262
     - +0.197
     - +0.141
   * - hold, ff (sign-off), ns
     - +0.096
     - +0.098
     - +0.103
   * - insertion, ns
     - 5.519
     - 5.861
     - 5.358
   * - core skew, ns
     - 0.503
     - 0.638
     - 0.439
   * - tap spread, ns
     - 0.015
     - 0.019
     - 0.032
   * - hold buffers, share of the top's cell area
     - 1.78%
     - 2.83%
     - 1.71%

Not checked
-----------

The stream bench checks neither STATUS, LANE_STATUS nor EVENT_COUNT, runs
at slip 0 with reset gains and thresholds, and leaves the last two frames
of each run unjudged. Neither new check runs on a netlist: sign-off's
gatesim takes the main bench alone, and the edge checker binds to RTL
signals.
