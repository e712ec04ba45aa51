Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it, working concrete cases through it. Each finding below was shown with a
failing case and changed the plan as stated. The last column names the
testbench run (``+test=NAME``) or the flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - A word cut at slip 4 holds the data of one crossing and the header of
       the next. Rotating that word finds a valid header over the wrong
       energies, so the lane locks with wrong cells.
     - The aligner takes 32 bits out of the previous and current words (a
       64-to-32 funnel) at the slip found by the header search.
     - runs ``slips_a``, ``slips_b``, ``slips_c``: serial streams cut at
       every slip from 0 to 31, compared with the model
   * - DR-2
     - high
     - Matching lanes to the crossing counter modulo 4 alone gives delays 3
       and 0 to two lanes one crossing apart across a multiple of four, so
       every event mixes crossings X and X+4 while both lanes are locked.
     - A lane offset register sets the reference. Lanes must arrive within a
       window of four crossings of it, a delay that wraps is reported as a
       delay error, and every lane's delay can be read.
     - run ``skew``: lanes 0 to 5 one crossing behind lanes 6 to 11 with
       offset 1, ``fast_bcr`` at each phase, latency measured each time
   * - DR-3
     - high
     - The band between the slice rows would carry the top 16, the fold
       candidates and the coarse sums east, about 640 wires, against about
       200 tracks once the merge is placed there.
     - The merge folds the candidates below rank 16 itself and sends the
       list and the partial sums east in two halves, about 212 wires.
     - runs top-study (3,539 tracks of overflow at ``TOP_K`` 8, 5,410 at
       10), top-3 (a band of 99 rows overflowed by 9,794 tracks) and top-4
       (140 rows); the band routes with no violation from top-6 on and in
       top-15
   * - DR-4
     - high
     - Synchronizing ``hresetn`` again inside the block loses a write in the
       first ``hclk`` cycle after reset, with an OKAY response.
     - The ``hclk`` domain takes ``hresetn`` directly, timed as an AHB input.
       It is synchronized only into the core for the bridge.
     - run ``reset_ahb``: a write in the first ``hclk`` cycle after
       ``hresetn`` rises, read back
   * - DR-5
     - medium
     - With the ``test_mode`` bypass in front of the registered reset, a
       shifted pattern on that register clears the slices on half the
       shift cycles.
     - The ``test_mode`` multiplexer stands after the last register of every
       reset path, the copies into the other domain included.
     - run ``test_mode``: with ``test_mode`` high and ``scan_en`` low, a
       core reset released with the core clock stopped lets the core take
       ``fast_bcr`` in its first cycle and match the model, and writes in
       the first ``hclk`` cycle after each reset are accepted; the scan
       flush of the stitched placed and final netlists (``make
       scan-flush-top``) covers the shift side
   * - DR-6
     - medium
     - A phase taken from the reset release makes the latency L or L+1 from
       one reset to the next, and a ``fast_bcr`` on the other parity gives a
       crossing of one or three cycles.
     - The first ``fast_bcr`` after a core reset sets the phase and the slot
       parity. No event is valid before it, and a later one on the wrong
       cycle is flagged and ignored.
     - run ``skew``: core reset released on both parities, a ``fast_bcr``
       on the second cycle of a crossing, latency and frame starts checked
   * - DR-7
     - medium
     - Folding candidates at their decoded value loses the rounding
       remainder. With every cell at full scale a crossing loses 293,056.
     - Each slice adds the remainder of every forwarded cell to the coarse
       sum, and the exchanged column carries remainders for forwarded cells.
     - run ``fold``: more than 16 cells above threshold, compared with the
       model, which asserts the energy identity for every crossing
   * - DR-8
     - medium
     - A region half can sum to 5,892,480, beyond the 1,032,192 of the 9-bit
       output code, so saturation loses 15% of a full-scale crossing.
     - The coarse code has a least significant bit of 8 and reaches
       8,257,536. Coarse adders are 23 bits.
     - run ``maximum``: the all-maximum crossing at unity and full gain
   * - DR-9
     - medium
     - The 387 west-edge pins need about 263 um of met3 edge, but only about
       250 um lies outside the slices, and a pin beside a slice cannot turn.
     - A west channel about 50 um wide between the die edge and the west
       slices.
     - runs top-1 (the 387 pins placed beside their slices) and top-4
       (SE's lanes moved beside SW's pins), routed with no violation from
       top-6 on; the top floorplan check's pin-side test in CI
   * - DR-10
     - high
     - A bridge request to write gain 20 is seen by the core half, then
       ``hresetn`` clears address and data before the core half acts, so
       the core writes 0 to cell 0, which was never addressed.
     - The bridge's address, write-data and read-data registers have no
       reset and load only when a transfer starts. The minimum reset length
       lets the other half finish a request it has seen.
     - runs ``reset_ahb`` and ``reset_core``: each reset started in each of
       12 ``hclk`` cycles of a write and of a read, the other registers
       checked unchanged
   * - DR-11
     - medium
     - Picking the largest N that fits, whatever the occupancy, sends empty
       cells. After six empty crossings the offset stands at 126 and a
       crossing with 16 real cells gets only 13.
     - N is the smaller of the count of merged candidates with a nonzero
       code and the largest count that fits. Zero codes never enter the map.
     - runs ``workload`` and ``fold``, compared with the model; empty
       crossings give N = 0
   * - DR-12
     - medium
     - Frame starts depend on every earlier length, so one corrupted N, or
       a receiver that starts late, loses every later frame.
     - In events 0 and 1 of every orbit the packer also limits N so that
       the frame of event 2 starts at offset 0, the receiver's point of
       resynchronization, flagged in its header.
     - run ``orbit``: compared word for word with the model, which puts the
       frame of event 2 at offset 0 after the counter wraps; the model's
       self-test decodes from that point
   * - DR-13
     - medium
     - A budget that takes all of the top's own cells at 50% sums to
       3.88 mm². The merge is wiring-limited and routes only at about 35%
       fill, so with the measured footprints the parts come to 4.20 mm²,
       and a budget near 4.3 mm² leaves almost nothing for shape losses.
     - The band keeps its routed area in the sum (4.03 mm²), and about 9%
       is allowed for pin gaps and rounding: the outline is at most
       4.4 mm².
     - run top-15: 4.287 mm², global route at placement with overflow and
       cell density by region (``scripts/region_density.py``), recorded in
       runs/ before detailed routing
   * - DR-14
     - medium
     - The slice is at 54.7% of its core when routed. Held to 50% when
       routed, each slice grows to about 639 x 640 um.
     - The 50% is the placement density of the synthesized netlist at the
       floorplan, as the specification states, and the routed figure is
       reported beside it.
     - ``make layout-targets`` prints both and fails when the placement
       density misses 50% by more than one row and one site column; CI
       sees it fail on a floorplan with ten rows cut
   * - DR-15
     - high
     - A 2 x 2 SRAM group kept on the band's axis within 4.4 mm² leaves a
       corridor of about 125 um, which must carry the band's 210 wires and
       the 136 write wires back past the group on met2 and met4.
     - The SRAMs stand in two corner pairs with their write ports towards
       the top region, which lies level with the band, so the band's east
       end opens onto the packer over its whole height. The group moved
       into one corner (top-13) left only 156 um of the band's end open and
       overflowed by 14,100 tracks at placement.
     - runs top-13 and top-14: overflow by region at placement, with the
       band's east end and the corridor clear in top-14 and top-15
   * - DR-16
     - low
     - A single column of four macros (1,590 um) leaves 156 um for five pin
       gaps in the slice column's height, against about 210 um that their
       nets need.
     - No single column. Each corner pair shares one read strip along the
       die's edge, and both pairs' write ports face the top region, so no
       write channel between macros is needed.
     - the floorplan document's size table; the top floorplan check holds
       every macro's orientation and the pairs' clearance of the band, and
       fails on a mirrored macro in CI

Spare cells and later changes
-----------------------------

Before release 1.1 the spare-cell plan and the effect of later changes on
scan were reviewed in the same way, by reading the release 1.0 floorplan,
its sign-off configuration and the sign-off notes. The closing run of
release 1.1 is slice-8 and top-18.

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-19
     - medium
     - A change that removes or adds top flops shortens or lengthens chains
       0 to 7 (2,413 or 2,414 flops), which changes what ``scan_out`` shows
       and the test program.
     - A change that moves flops reissues the chain lengths in the
       integration notes and the scan view, and the scan flush runs again.
       The spare flops join no chain, so release 1.1 keeps release 1.0's
       chains.
     - scan flush of both levels on the final netlists of every release
       (9 of 9 and 2 of 2 chains in slice-8 and top-18)
   * - DR-22
     - high
     - Spare flops and a spare clock gate with their clock pins tied low
       are registers with a constant clock, which the timer reports as
       unclocked, so sign-off's constrained check fails at both levels.
     - The spare flops and clock gate are ordinary sinks of ``core_clk``,
       not dont_touch, with ``D``, ``SCD``, ``SCE`` and ``GATE`` low and
       reset inactive. Only the logic spares are dont_touch.
     - sign-off of both levels with the spares in (slice-7, top-17,
       slice-8, top-18); ``make clock-targets`` with the spare flops among
       the sinks
   * - DR-23
     - low
     - A group placed and fixed by script is never legalized, so its
       ``conb_1`` can abut a neighbour and break the kit's npc.2 rule.
     - Groups are created after global placement and legalized with the
       rest, with one free site on each side of ``conb_1``.
     - DRC of both levels (slice-8, top-18)
   * - DR-24
     - medium
     - A 3 x 3 grid on the slice's 622.84 um core reaches 146.8 um only in
       a straight line. A fix is routed Manhattan, up to 207.6 um to a
       corner, and the centre group would sit under the clock tap.
     - A 4 x 4 grid at 155.7 um pitch, 16 groups and 1.5% of the slice,
       with the centre left to the clock root.
     - the slice's ``spares.txt``: 16 groups, 240 cells, largest routed
       distance 162.1 um (slice-7, slice-8)
   * - DR-25
     - medium
     - A grid over the band and the top region leaves the read strips,
       which hold the read capture and output registers, at least 400 um
       from a group.
     - A row of four groups along each read strip. The lane strips and
       channels hold repeaters only and get no groups.
     - the top's ``spares.txt``: 50 groups, 750 cells, largest routed
       distance 167.7 um (top-17, top-18)
   * - DR-26
     - medium
     - Counting the spares in the slice's 50% moves it to 50.34%, and
       resizing the core for them moves it to 49.61%, both outside the
       band that the specification allows.
     - The 50% stays the placement density of the synthesized netlist,
       before buffers and spares. The slice and die keep release 1.0's
       outline, taps and feed points, and the routed utilization is
       reported with the spares.
     - ``make layout-targets`` with the spares in (top-18)

The metal-only change (release 1.2)
-----------------------------------

The plan for release 1.2 (``orbit_error`` in STATUS and the layout revision
in ID, made with spares on release 1.1's routed top) was reviewed against
release 1.1's RTL, register map, sign-off configuration, scan flush and the
sign-off notes on ECOs, by reading only. The function itself closed. The
findings lay between the patch and the tools. Runs eco-1 and eco-2 are the
patch stage's working runs and eco-3 is the closing run of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-27
     - high
     - Destroying the changed nets' wires and routing incrementally puts
       wiring back on met5, and the router also moves neighbours and clock
       wires, so held met5 and via4 fail and moved clock wires shift tap
       spread, skew and flat hold with no cell left to repair them.
     - The changed nets are routed on met1 to met4 in a session of their
       own from the DEF, with every other net, clocks included, held as
       special wiring, and spliced into the patched DEF. The stage refuses
       a changed net that had wiring on met5, and every tap is onto a net
       whose wiring lies below met5.
     - frozen check with met5 and via4 held, ``make eco-masks`` (met5 and
       via4 unchanged), ``make clock-targets`` and flat timing on the
       patched top (eco-3)
   * - DR-28
     - high
     - A committed routed DEF and a changed ``rtl/`` would let ``make
       signoff`` build an all-layer layout of the new RTL, and the own
       scripts and the hand-off would judge that layout instead of the
       patched one.
     - ``rtl/``, the bench and the flow stay at release 1.1. The change is
       ``eco/release_1_2.patch``, applied to a copy. The patch stage runs
       only on a base whose top DEF and slice views equal the MD5 sums of
       ``runs/release_1_1.md5``, taken from the clean rebuild of 140ee21
       that gave top-18.
     - the guard in every ``make signoff`` and ``make eco-guard-bad``,
       which sees it stop on an edited DEF (eco-3)
   * - DR-29
     - high
     - The flush takes each chain's order from the placement stage's
       listing, so the chain that gains the new flop fails with one cycle
       too many.
     - The patch stage writes its own listing, the base's with the new
       flop after ``phase_set`` on chain 6, and the flush of the patched
       top reads it.
     - ``make scan-flush-eco``: 9 of 9 chains, chain 6 at 2,414 (eco-3)
   * - DR-30
     - high
     - Rerouted long nets can break antenna rules, and the only repair of
       the flow inserts diodes, which the base layers forbid.
     - The stage runs the antenna check and stops before writing if it
       fails. The 481 um set net is driven by the group's ``buf_4``, which
       also mends the slew of 1.83 ns that the ``nor2_2`` alone gave in
       eco-1.
     - 0 antenna violations in the patch stage and in sign-off (eco-2,
       eco-3)
   * - DR-31
     - medium
     - The spares' pins are on li1 and their outputs were open, so the
       patch adds li1-to-met1 contacts. The mcon mask changes, which held
       met5 and via4 do not show.
     - li1 is held in the frozen check, and mcon is listed among the
       changed masks. The frozen check counts the li1 square of each new
       contact as li1 wiring (28 changes in eco-1), although the square
       lies inside the cell's li1 pin. The 27 nets that get such contacts
       are listed under ``except`` with that reason, and ``make
       eco-masks`` compares the merged li1 shapes of both GDS files
       instead.
     - frozen check, ``make eco-masks``: li1 unchanged, mcon, met1 to met4
       and via to via3 changed (eco-3)
   * - DR-32
     - medium
     - The new scan links have no delay cell to fix hold with, and shift
       hold at ff is the tightest check of release 1.1.
     - The flop joins chain 6 between ``phase_set`` and ``bcr``, whose
       clock arrivals at ff lie within 3 ps of its own.
     - shift hold at ff in sign-off and flat timing (eco-3)
   * - DR-33
     - medium
     - A fresh flat synthesis of the patched RTL can restructure unchanged
       logic, so that ``equiv`` leaves points undecided.
     - Not needed: the fresh synthesis of the patched copy proved equal in
       ``equiv``, so the reference is that synthesis alone.
     - ``equiv`` of the patched top (eco-1, eco-2, eco-3)

One testbench for every release (release 1.2.1)
------------------------------------------------

Before the testbench is locked for the power and area work of release 2.0,
it takes the layout revision from its run settings and checks the function
of that revision, so that release 1.1's RTL and the patched RTL of release
1.2 run under the same code. The plan for this change was reviewed against
the testbench, the patch, the design settings and ``make signoff`` of
release 1.2, by reading only. Rows DR-35 to DR-37 of the same review
concern release 2.0's power recovery and are not part of this change. Run
eco-4 (with slice-10) is the clean ``make signoff`` of the commit tagged
``v1.2.1``.

.. list-table::
   :header-rows: 1
   :widths: 7 9 34 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-34
     - high
     - Once the new testbench is locked, release 1.2 rebuilt from its own
       commit fails sign-off's lock check, because ``tb/`` at 864cd8f (and
       at the tags of releases 1.0 to 1.2) expects ID 0x7C010100 and has
       no revision setting. Once release 2.0 changes ``rtl/``, the patch
       stage left in ``make signoff`` fails as well (the patch no longer
       applies and the base's sums differ).
     - The commit that brings the testbench change is proved by a clean
       ``make signoff`` that repeats release 1.2's layout: the base equal to
       release 1.1's sums and the patched top's DEF equal to the sum of
       release 1.2's closing build (``runs/release_1_2.md5``, from the
       clean build of 864cd8f), which ``make signoff`` now checks after the
       patch stage. That commit is tagged ``v1.2.1`` and release 1.2 is
       rebuilt from it. Release 2.0 takes the patch stage, its guard and its
       configuration out of ``make signoff``.
     - clean ``make signoff`` of ``v1.2.1`` (eco-4, slice-10); ``make
       eco-release-bad``, which sees the comparison fail on a DEF with one
       coordinate changed (eco-4). ``signoff lock`` with the testbench in
       the lock is not run yet.
   * - DR-35
     - high
     - With the spare flops behind their group's clock gate, the top's
       clock script would gather each spare gate's net with the design's
       gated nets, build a tree on it and move the gate to its flops'
       centre, about 50 buffers at the top and 16 a slice, and the groups
       would leave their grid points.
     - Neither level builds anything behind a spare gate or moves one. The
       spare gates are sinks of the tree, every spare cell is fixed once
       placed, and a check holds each group to its placed cells and its
       flops to the gate's own net.
     - ``make spare-groups`` (50 and 16 groups pass), seen failing by
       ``make spare-groups-bad`` on a moved cell and on a flop clocked
       through another cell; sign-off cell area.
   * - DR-36
     - high
     - A spare gate hung on the nearest leaf can clock its flops far from
       their neighbours once enabled: at the top the nearest leaves drive
       clock gates early or registers late by the gate's own delay, and a
       skew bar alone would accept 0.6 ns.
     - The bar is hold on a direct link to and from the nearest register at
       ff and ss in both modes, with every GATE held high, beside the core
       skew. The tree builder takes each spare gate as a sink and balances
       it to the delay behind it, so no leaf of its own is built by hand.
     - ``make spare-timing`` (four runs) and ``make spare-timing-bad``, which
       fails with one gate on the early leaf that clocks the merge's second
       clock gate (hold -0.473 ns at ff) and on the clock root's output
       (-1.397 ns). Leaves chosen by
       hand after the tree missed hold by 0.167 ns at ff (top-19,
       ``runs/power_recovery.rst``).
   * - DR-37
     - medium
     - The slice's 5.45 mW was probably out of reach.
     - The analysis of the per-instance power of releases 1.0 and 1.1 came
       first. It puts 0.36 of the slice's 0.39 mW within the measures'
       reach, so the concern was not confirmed, and the goals are the top
       at most 85.5 mW and the slice at most 5.50 mW.
     - ``runs/power_recovery.rst``; sign-off's power check in the closing
       run of adb16e7 (``runs/release.rst``): the slice 5.495 mW
       (slice-17) and the top 84.73 mW (top-40), both within their goals,
       and the top's cell area 495,602 um² within its goal of 500,000
       (505,873 um² on top-37, before the layout timed ``scan_en`` into the
       ``hclk`` registers against ``hclk``).
   * - DR-38
     - medium
     - The revision comes from ``designs/``, which is not locked. A
       testbench that at 0x00 only read bit 3 after a write, as an existing
       check already does, would let a design configured at 0x00 skip every
       ``orbit_error`` check.
     - At every revision the testbench applies the same stimulus, with a
       first-cycle ``fast_bcr`` that finds the counter away from 0 among
       it, and checks both outcomes: bit 3 stays 0 at 0x00 and sets from
       0x01 on, and ID must carry the configured revision. Only the RTL's
       own revision passes, and a run without a revision fails.
     - ``make check-revision-bad`` in ``make check``: release 1.1's RTL at
       0x01 fails on ID, the patched RTL at 0x00 fails on STATUS bit 3, a
       run without a revision or with a malformed one fails on the
       setting. The bench passes at
       0x00 on release 1.1's RTL and at 0x01 on the patched copy (eco-4,
       slice-10).
       ``make check-guards-bad`` sees the stimulus's own check fail on a
       copy of the testbench whose first-cycle ``fast_bcr`` lands on
       crossing 0.
   * - DR-39
     - high
     - One resolved SDC cannot stand for every corner: ``at_mean_arrival``
       picks the register nearest the mean clock arrival of the session's
       corners, so the ss and ff sessions pick different registers, and a
       file written once moves every port budget at the other corner, while
       the block's worst hold sits on a port path. A comparison of the worst
       slack alone also passes when a port group that is not the worst has
       moved.
     - One plain SDC a level, mode and corner, written by sign-off's timer
       in a one-corner session on the sign-off database and parasitics.
       The check times the source constraints as sign-off loads them and
       compares the worst setup and hold of each port group and of the
       SRAMs' paths within 1 ps, with endpoint counts.
     - ``make handoff-sdc-check`` at every corner in both modes, every
       figure equal on release 2.0's layout (``runs/handoff_sdc.rst``);
       ``make handoff-sdc-check-bad`` fails on a file that sources the
       installation and on the slow corner's file timed at ff (13 figures
       apart, up to 8.2 ps; the block's worst hold 2.5 ps too kind).
   * - DR-40
     - medium
     - With scaled views for sign-off only, a check that reads just the
       hand-off would time both legs with the typical view and agree, while
       the read capture would be optimistic at ss; and the timer writes the
       SRAM derate's library cell as LIBRARY/CELL, which a characterized
       view would not match, so the derate would drop silently.
     - The hand-off carries the three SRAM views, each library named for
       its corner, and the written SDC sets the SRAM's derate on the macro
       instances.
     - ``make handoff-sdc-check``: its delivered leg reads the hand-off's
       SRAM views and compares the SRAMs' paths with the source
       constraints at each corner, and a run with the slow view under
       another library name agrees; ``make handoff-sdc-check-bad`` fails on
       a file with the derate on the library cell, timed with that view
       (read capture setup 39 ps apart).
   * - DR-41
     - medium
     - The planned ratios did not cover what they claimed: the kit's fall
       arcs reach 2.59 at ss and 0.617 at ff, the flops' setup grows 2.9
       times and their pulse width 5 times at ss and their hold gets harder
       at ff, while the SRAM's derate covers cell delay only; over whole
       tables a ratio is undefined or absurd (23.8).
     - Ratios at the entry nearest the SRAM pins' slew and load, rise and
       fall, skipping typical entries under 0.01 ns; delay and transition
       by the largest delay ratio at ss and the smallest at ff; setup and
       recovery by the flops' setup ratio and pulse width and period by
       their pulse-width ratio at ss; hold by the flops' hold ratio at ff
       where harder; no check eased.
     - ``flow/common/sram_views.py`` prints each ratio with its cell, arc
       and entry (``runs/sram_views.rst``: 2.022, 2.275 and 2.213 at ss,
       0.642 and 0.553 at ff); sign-off's timing group and flat timing
       with the views pass on release 2.0's layout, and ``make sram-paths``
       gives the SRAMs' paths at each corner.
   * - DR-42
     - low
     - A ``[[macro]]`` entry without a view for one corner, or with a
       misspelt key, falls back to the typical view without an error,
       while the project's scripts take that corner's file by path, so the
       two would judge one corner with different views.
     - All three views named by their full corner names in
       ``signoff/tc_top.toml``; the generator fails unless it writes all
       three; the project's timing scripts take the same three files by
       the corner's name and fail on a view whose library is not named for
       the corner.
     - sign-off's macros (11 items) and corners checks pass, and its
       timing sessions read ``..._ss_100C_1v60.lib`` at ss and
       ``..._ff_n40C_1v95.lib`` at ff (``runs/sram_views.rst``); ``make
       sram-views-bad`` in ``make check`` fails with the kit's ff Liberty
       missing.
   * - DR-43
     - high
     - With restarts of the crossing counter in crossings 0 and 56, the
       frames of events 50 to 54, which left the aligners before the
       restart, carry the numbers 3558 to 3562 of the new count.
     - Fast control carries the counter of each aligner pass beside its
       offset and numbers the event from them (release 2.2).
     - stream bench run ``restart`` (``runs/faults_2_2.rst``), failing on
       release 2.1's RTL
   * - DR-44
     - high
     - A CONTROL write that lowers the offset while events flow skips event
       0 or 1, and the frame of event 2 then starts at offset 120 or 3, so
       a receiver that resynchronizes there reads the end of the previous
       frame as a header.
     - The limits follow the frames before event 2's, whatever their
       numbers: 0 for the frame before it and 120 for the one before that,
       from flags that fast control gives each event (release 2.2).
     - stream bench runs ``step_1`` to ``step_3`` and ``wrap``, failing on
       release 2.1's RTL
   * - DR-45
     - high
     - ``hresetn`` falling inside the capture window of the ``core_clk``
       edge at which a transfer starts reaches ``access_start`` without a
       synchronizer, so ``offset`` can load without its broadcast, or
       ``cfg_wr`` fire with the previous access's address and data.
     - The core half samples ``hresetn`` as data in a synchronizer that the
       core reset clears (release 2.2).
     - edge checker in every ``make sim-bench`` run; 2 runs fail on
       release 2.1's bridge on ``ahb_up``
   * - DR-46
     - high
     - ``core_rst_n`` falling inside the capture window of the ``hclk`` edge
       that ends a transfer reaches ``hresp``, ``hreadyout`` and
       ``hrdata`` without a synchronizer: a one-cycle ERROR, or an OKAY
       read with bits lost.
     - The core's armed flag, which the core reset clears at once, crosses
       in a synchronizer without a reset, and the slave sees the core reset
       only through it (release 2.2).
     - edge checker in every ``make sim-bench`` run; 5 runs fail on
       release 2.1's bridge on ``core_ready``
