Top floorplan and placement
===========================

top-study
---------

The floorplan was first judged with slice abstracts of the planned size and
scratch netlists of the top's planned logic at ``TOP_K`` 8 and 10, placed at
a density of 0.40 and routed globally on met1 to met5 with adjustments of
0.45, 0.35, 0.1, 0.1 and 0.1.

.. list-table::
   :header-rows: 1

   * - Netlist
     - met1
     - met2
     - met3
     - met4
     - met5
     - total
     - in the band
   * - scratch, ``TOP_K`` 8, 16,826 cells
     - 2,530
     - 19
     - 655
     - 2
     - 333
     - 3,539
     - 3,078
   * - scratch, ``TOP_K`` 10, 18,078 cells
     - 3,522
     - 159
     - 979
     - 6
     - 744
     - 5,410
     - 4,532

Most of the overflow lay inside the merge's own cells in the band, not in
the 231 wires that run east, so the two-half transfer of DR-3 holds. Two
fixes came out of it: each neighbour output bit beside its input bit on the
slice edge (plain-channel overflow 571 to 2), and a write channel widened
from 57.9 to 71.7 um (write-channel overflow 507 to about 100). All 387
west-edge pins are placed on met3 from 9.86 to 1435.14 um, at least 1.36 um
apart, and the west channel overflows in 2 gcells (DR-9). These netlists
were random layered logic, so the figures are estimates.

top-1 and top-2
---------------

Both ran the synthesized top (34,056 cells of its own, 6,865 flops) on the
slice's own LEF and slow Liberty from slice-2, with scan flops swapped in
after the floorplan, timing-driven placement at a density of 0.55, port
buffers, design repair, detailed placement and global route
(``make place-top``, 8 threads).

top-1 used the planned top region of 309 um. The worst paths were the
merge's two-level compare-exchange stages::

    u_stream.u_merge.input_pair[360] -> early_pair[304]     -0.344 ns
    u_stream.u_merge.early_pair[181] -> sorted_pair[143]    -0.282 ns
    u_fast_control.bx_phase -> u_stream.u_packer.fold_low[66]  -0.088 ns

The top region held twice the planned logic and was packed, so top-2 widened
it to 520 um, which the doubled cell count asks for. Timing improved to
-0.093 ns, within the 0.63 ns that this stage allows, but the overflow did
not move.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-1
     - top-2
   * - die
     - 2.70 x 1.51 mm
     - 2.92 x 1.52 mm
   * - setup WNS, TNS
     - -0.344, -1.769 ns
     - -0.093, -0.194 ns
   * - hold WNS, ideal clocks
     - -0.076 ns
     - -0.103 ns
   * - overflow met1 / met2 / met3 / met4 / met5
     - total 30,516
     - 12,642 / 7,074 / 2,843 / 3,067 / 4,569
   * - total overflow
     - 30,516
     - 30,195
   * - die above 100%
     - 9.4%
     - 9.4%

Two further placements of the top-2 floorplan failed and were not kept. A
density of 0.35 with routability-driven placement spread the logic, raised
routing demand from 36% to 58% and overflow to 47,242, and missed timing by
4.0 ns. One site of padding on every cell gave 32,390 tracks and -1.36 ns.
The overflow is local: usage over the die is 36%, and the tightest gcells
(272% to 328%) lie where the plain channel meets the band and inside the
merge and packer clusters. It is open. The next attempts are a fence for the
merge along the band with soft blockages kept clear of the channel mouths,
and one compare level a stage in the merge, which also removes its timing
misses.

top-3
-----

A tally of the router's report for top-2 by region placed 16,529 of the
30,195 tracks in the band, 7,802 over the slices and 3,581 in the top region.
The band of the plan (149.6 um) was sized for a merge of the planned size,
but the synthesized merge has 15,455 cells, about 170,000 um², which filled
the band to about 90%. top-3 gave the band 99 rows (269.28 um), which at 50%
holds that merge along the band's 1,285 um.

.. list-table::
   :header-rows: 1

   * - Region
     - top-2
     - top-3
   * - band
     - 16,529
     - 10,050
   * - over the slices
     - 7,802
     - 295
   * - top region
     - 3,581
     - 1,420
   * - plain channel
     - 2,094
     - 1,085
   * - west channel
     - 10
     - 621
   * - total
     - 30,195
     - 13,487
   * - die above 100%
     - 9.4%
     - 2.8%
   * - setup WNS, TNS
     - -0.093, -0.194 ns
     - -0.088, -0.140 ns
   * - hold WNS, ideal clocks
     - -0.103 ns
     - -0.036 ns

The die grew to 2.92 x 1.63 mm. Of what is left, 9,794 tracks are horizontal
in the band. The likely cause is the merge's sorting networks, whose stages
wire candidates across the whole band once the placer spreads them along it.
The west channel now overflows by 621 tracks in 326 gcells, which has not
been analysed. The
overflow is open. The next attempts are a compact merge region at the band's
centre with its halves sent east, one compare level a stage, and the west
pins grouped by slice.

Not run: the clock tree, detailed routing, the fast corner and the shift
mode at placement.

top-4
-----

top-4 took the top past placement for the first time, on the routed slice's
views (slice-4), with the nine scan chains stitched after global placement,
the H-tree of ``flow/top/clock.tcl``, repair at both corners, and global and
detailed routing (``make route-top``). Three floorplan changes came first,
each judged at global route on the placed top:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow at placement
     - Where it was
   * - top-3
     - 13,487
     - 9,794 horizontal in the band
   * - band 140 rows (380.8 um)
     - 4,763
     - plain channel 1,357 (slices' configuration read data), west channel
       1,141 (lane turns)
   * - configuration bus on the slice's north edge, lanes beside the near
       slice's lane pins
     - 4,785
     - band 1,768 and top region 2,246, mostly the unbuffered clock nets

After the tree, global route overflowed by 3,085 tracks and the router fell
from 4,643 violations to 95 and stayed there. All 95 were on the four clock
arms, which the router ran on met4 across the slice's obstruction, since it
found no via access to the slice's clock pin (0.8 um wide) from met5. The run
was stopped.

top-5
-----

The slice's clock pin grew to 1.6 x 3.2 um. The router ended with 9
violations: six shorts on met5 where the far column's lanes cross the near
slice, one metal spacing there, and a short and an open on two clock arms.
Extraction refused the layout (RCX-0577, 11 faults), so no timing was read.

top-6
-----

Three fixes went into top-6, each found in the router's report:

- The far column's lanes enter below (or above) the near slice's lanes and
  turn into the strips, so no lane crosses a slice on met5.
- The slice abstract's met4 obstruction is opened 1.0 um around the clock
  pin (``flow/slice/clock_window.py``). With the full obstruction the arms
  again ran on met4 across the slices (185 of 199 violations in a trial),
  and with 0.5 um the via pads still touched it at the south slices.
- The met5 strap pitch is 41.19 um instead of 40.8, so that both rows of
  slice clock pins fall midway between two straps. At 40.8 the north arms
  shorted a VSS strap.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-6
   * - placed setup WNS, TNS (ideal clocks)
     - -0.221 ns, -0.976 ns
   * - setup, hold after the tree (placement parasitics)
     - +0.722 ns, +0.100 ns
   * - global route overflow after repair
     - 4,225 tracks
   * - router violations by iteration
     - 7,861, 2,232, 907, 447, 166, 11, 7, 0
   * - antenna violations after repair
     - 0
   * - setup, hold on the flow's own extraction
     - +0.690 ns, +0.105 ns
   * - hold buffers added (tree stage, routing stage)
     - 273, 1,947
   * - tap spread, worst insertion (ss, placement parasitics)
     - 0.001 ns, 5.217 ns

Place, tree, routing and the final stage took about three minutes in all on
ten to twelve threads. Not judged here: anything from sign-off, which runs on
this database next.

top-7
-----

top-7 added ``repair_design`` on the router's parasitics after global route
and gave the hand-placed clock buffers' nets names of their own. It is the
first top with a whole ``signoff run``. It ended SIGNOFF FAIL. Most failed
checks failed only on pending rows that were left over from top-3 and had
nothing left to fail. The real findings were these::

    OPEN  structure    fail unread_input: 30 unread inputs ... hburst[0], hburst[1], hburst[2], hprot[0], hprot[1] and 25 more
    OPEN  crossings    fail unlisted/func: 245 crossings with no [[crossing]] entry
    OPEN  equiv        fail macros: 6 of 1068 macro inputs differ from the synthesised netlist: u_slice3/scan_in[0], ...
    OPEN  electrical   fail slew/func/ss_100C_1v60: 7 pins over; worst antbuf32350/A 1.629 ns (at most 1.5)
    OPEN  clocks       fail slew/func/tt_025C_1v80: 193.44 ps (at most 150), u_stream.u_merge.input_sum[40]$_DFF_PP0_/CLK; 4810 of 6865 pins over
    OPEN  drc          fail rule/m4.2: 1 of 'm4.2 : min. m4 spacing : 0.3um' at (1020.06, 1378.70) in tc_top

Its sign-off figures: setup slack +0.595 ns (shift, ss) and +0.830 ns
(func, ss), hold +0.096 ns (ff), IR drop 0.20%, 82.2 mW with the SRAMs at
5 mW each, clock latency 5.74 ns and skew 0.43 ns at the top's own
registers, utilization 57.1%.

The fixes that followed:

- The unused AHB inputs and the bridge's handshake, data and reset
  crossings are listed in ``signoff/tc_top.toml`` with their reasons.
- Each slice's scan inputs, which the stitch feeds from the top's flops, are
  held at 0 in the functional comparison. The slices ignore them while
  ``scan_en`` is 0.
- The slew misses sit on antenna repeaters added after routing.
  ``repair_design`` now keeps a 20% margin on slew and capacitance (top-8).
- Clock pins: the layout SDC aims at 180 ps at the slow corner (top-9).
- The spacing fault was the top's via pad on met4 next to a slice wire inside
  the abstract's opening. The slice now keeps its own met4 1.8 um clear of
  the clock pin (top-10).

The flat scripts on top-7's extracted parasitics gave setup +0.502 ns and
hold -0.329 ns at ss in func (three ``scan_in`` ports into the first flop of
their chains at the top), insertion 6.185 ns against 6.0, core skew 1.570 ns
against 0.7, tap spread 0.013 ns and hold buffers 1.45% of the cell area.

top-8 and top-9
---------------

top-8 (slew margins) ended with none of the flow's own slew or capacitance
misses, setup +0.720 ns and hold +0.106 ns. top-9 added the clock pin aim and
was run through sign-off; every check up to gate-level simulation passed,
including clocks, electrical, structure, crossings, equiv and rtl. It was
superseded by top-10 before its DRC ended, because the slice changed under
it.

top-10 and top-11
-----------------

top-10 took the slice with its met4 kept clear of the clock pin. Its
sign-off found no structure, crossing, equivalence, clock or slack fault,
but 8 slew and 2 capacitance misses that appear only after routing::

    FAIL  electrical   fail slew/func/ss_100C_1v60: 8 pins over; worst u_stream.u_merge.sorted_pair[112]$_DFF_PP0_/Q 1.998 ns (at most 1.498)

The run was stopped before its DRC. top-11 added an ECO stage on the routed
database (``flow/top/eco.tcl``): extraction, ``repair_design`` with a 10%
margin, and the touched nets rerouted (15 nets, 0 router violations). Its
sign-off left one slew miss, ``output5158/A`` at 1.516 ns against 1.5, where
the flow's own extraction read 1.30 ns.

The flat scripts on top-11's sign-off parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-7
     - top-11
   * - flat setup WNS, ss, func and shift
     - +0.502 ns
     - +0.560 ns, +2.309 ns
   * - flat hold WNS, ss and ff
     - -0.329 ns (ss)
     - -0.527 ns (ss), -0.295 ns (ff)
   * - paths that miss hold
     - 3
     - 5, all from ``scan_in`` ports to the first flop of their chain
   * - insertion, core_clk
     - 6.185 ns
     - 6.527 ns
   * - core skew
     - 1.570 ns
     - 2.048 ns
   * - tap spread
     - 0.013 ns
     - 0.030 ns
   * - hold buffers, share of cell area
     - 1.45%
     - 2.49% (6.05% of the top's own)

Flat setup passes in every group, and no path between the levels, or
between slices, misses hold. The hold misses are the ``scan_in`` ports'
budgets, which count from the mean clock arrival. Sign-off of the top alone
takes that mean over the top's registers and passes them. Flat, the mean
also holds the slices' 12,400 registers, which are clocked about 1 ns
earlier, so the same budget leaves the first flop short.

That 1 ns is also the skew miss. The slices' registers are clocked from 4.5
to 4.9 ns and the top's from 5.6 to 6.5 ns. The top's tree was balanced to
the slices on placement parasitics (5.1 ns for both), and routing made it
about 1 ns slower, since its leaves sit in the crowded merge. The balancing
in ``flow/top/clock.tcl`` needs to allow for that, or to be redone on the
routed tree's arrivals, which was not done in this run.

top-12
------

top-12 raised the ECO's slew and capacitance margin to 20%. It rerouted 28
nets with no router violation, and ``output5158/A`` read 1.02 ns on the
flow's extraction (1.30 in top-11). ``signoff run signoff/tc_top.toml``,
whole, with the slice's passing run (slice-4) as its level, gave::

    PASS  electrical   19 of 19 items passed
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS tc_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures: setup slack +0.562 ns (ss), hold +0.099 ns (ff), static IR drop
0.21% with the met5 feed points at both die edges, 85.8 mW with the SRAMs at
5 mW each, clock latency 6.01 ns and skew 0.62 ns over the top's own
registers, clock slew 116 ps, utilization 57.4%. Its lines in
``excerpts/signoff_tc_top.txt`` were replaced by those of the closing run
(top-16) and stand in the repository's history.

The flat scripts on its parasitics still miss, as in top-11: hold -0.527 ns
(ss) and -0.295 ns (ff) on the five ``scan_in`` ports' first flops, flat
setup +0.092 ns (slice to top, func, ss), insertion 6.533 ns and core skew
2.046 ns. Tap spread (0.030 ns), hold buffers (2.49%), slice utilization
(54.7%) and the plain channels (29.90 um) pass. The report lines are in
``excerpts/targets_top12.txt``. The ``scan_in`` budgets and the top tree's
balance to the slices are the next work.

top-13
------

The outline of 4.4 mm² caps the width at about 2,520 um. top-13 kept the
2 x 2 SRAM group and moved it into the north-east corner, with a 60 um
corridor between the slices and the group and the top region below it.
The die came to 2,455.02 x 1,746.24 um (4.287 mm²). At placement::

    floorplan: die 2455.02 x 1746.24 um (4287054 um2), ... rows at 838.40 and 1307.60 um
    wns_ns -0.524   tns_ns -1.468   hold_wns_ns -0.304
    [INFO GRT-9038] Overflow: 14100 tracks on 9529 gcell edges

The group's lower row stands 156 um above the band's south edge, so only
that part of the band's 381 um end opens onto the top region. The merge
spread east out of the band, its own wires and the band's outputs turned
south at the band's end beside SE's lanes, and the write bus climbed the
column gap to the write channel: 3,534 tracks of overflow at the band's
south-east corner, 1,450 in the column gap, and lanes detoured over SE on
met5. Three variants at placement did not cure it:

.. list-table::
   :header-rows: 1

   * - Variant
     - WNS (ns)
     - Overflow (tracks)
   * - density 0.55 (top-13)
     - -0.524
     - 14,100
   * - density 0.40
     - -1.024
     - 14,829
   * - merge registers held to the band by a region
     - -0.136
     - 22,363
   * - merge registers and their fan-in held to the band
     - -3.402
     - 449,424

The group in one corner was given up.

top-14
------

top-14 splits the SRAMs into a north-east and a south-east pair. Both pairs
turn their write ports towards the top region, which lies between them,
level with the band, and each pair reads into a strip along the die's
edge. The die is the same 4.287 mm². The clock gates were moved to the
centre of their registers before the trees were built (the placer had left
u_stream.u_merge.u_gate_first 540 um south and 500 um east of the centre
of its 1,340 registers).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-12
     - top-14
   * - die
     - 5.090 mm²
     - 4.287 mm²
   * - placed WNS, TNS
     - +0.168 ns, 0
     - +0.255 ns, 0
   * - overflow at placement
     - 8,995 tracks
     - 6,172 tracks
   * - router violations
     - 0
     - 0
   * - flat insertion
     - 6.533 ns
     - 5.790 ns
   * - flat core skew
     - 2.046 ns
     - 1.392 ns
   * - flat hold, worst
     - -0.527 ns
     - -0.097 ns (ff, ``scan_in[7]``)

On sign-off parasitics the slices' registers were clocked at 4.398 to 4.636
ns and the top's at 5.415 to 5.790 ns, still 1 ns apart. The balance in the
tree step had added a 0.47 ns delay cell ahead of the branch's root, since
it read the top 0.7 ns early on the platform's wire values and the slices
0.4 ns late: its estimate of the slices' registers scaled their view's
insertion by the ratio of late to early tap arrival, which mixes the fast
corner into a slow figure.

top-15
------

Extraction at both levels now uses the PDK's rules by corner (maximum,
nominal, minimum) with the cut resistances of its nominal technology LEF.
The balance (``flow/top/clock_balance.tcl``) reads the slices' registers as
the tap arrival plus the view's insertion times the late derate, estimates
on the slow corner's extraction rules, may delay either side, and runs
again on the extracted routed tree in the ECO stage. On the same placement
the tree step's figures compare with sign-off's thus:

.. list-table::
   :header-rows: 1

   * - Estimate of the top's registers
     - First to last (ns)
   * - placement, platform wire values
     - 4.703 to 4.960
   * - placement, PDK slow-corner rules
     - 5.100 to 5.532
   * - global route, PDK slow-corner rules
     - 5.226 to 5.648
   * - sign-off extraction, routed (top-14)
     - 5.415 to 5.790

The tree step put one delay cell ahead of the H's centre. The ECO read the
routed offset as -0.055 ns and left it. Flat on sign-off parasitics::

    flop clock pins 19306, latency 4.832 to 5.257 ns
    macro clock pins 8, latency 4.763 to 4.954 ns
    insertion                 5.257 ns (limit 6.0) pass
    skew                      0.425 ns (limit 0.7) pass
    tap spread                0.029 ns (limit 0.15) pass
    hold buffer share         0.797 % (limit 8.0) pass

Flat timing passed in both modes at both corners: setup +0.337 ns
(``u_fast_control.bx_phase`` to the merge's band sum, func, ss) and hold
+0.061 ns (``scan_in[6]`` to its first flop, ff). The ``scan_in`` budgets
were left as they were. With the top's registers clocked with the slices',
the mean arrival from which they count is the top's own.

Cell density by region at placement, with the global router's overflow
there (``scripts/region_density.py``):

.. list-table::
   :header-rows: 1

   * - Region
     - Area (um²)
     - Cells (um²)
     - Density
     - Overflow
   * - band
     - 489,244
     - 158,687
     - 32.4%
     - 6,111
   * - top region
     - 969,111
     - 267,662
     - 27.6%
     - 335
   * - south read strip
     - 45,790
     - 7,716
     - 16.9%
     - 86
   * - north read strip
     - 41,955
     - 4,974
     - 11.9%
     - 0
   * - corridor beside the SRAMs
     - 53,091
     - 429
     - 0.8%
     - 18

The overflow lies in the merge, as in every earlier top, and the router
clears it: 8,235 tracks after the tree at global route, and no violation
after detailed routing and the ECO.

top-15, sign-off
----------------

``signoff run signoff/tc_top.toml --record`` on top-15, with slice-5 as its
level, passed every check but goals, which failed only because the pending
row for the die area had nothing left under it::

    FAIL  goals        4 of 5 items passed
            fail pending/die_area_um2: nothing fails under the pending row tc_top:goals:die_area_um2: remove the row

The row went, and with flat timing and the clock targets passing on the
same parasitics, so did the other two. ``signoff/pending`` was removed.
Setup +0.338 ns (``u_fast_control.bx_phase`` to the merge's band sum), hold
+0.106 ns, IR drop 0.18% (3.16 mV at the northern SRAM pair), 84.2 mW,
clock latency 4.81 ns and skew 0.40 ns over the top's registers, clock slew
109 ps, 0 DRC, LVS clean. Its figures are the record in ``signoff.csv``.

top-16, the closing run
-----------------------

``make signoff`` from a clean clone of commit 27e5401, with an empty
``build/``, at 8 threads, took 31 minutes::

    SIGNOFF PASS tc_slice: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS tc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SCAN FLUSH PASS
    SCAN FLUSH PASS
    PASS flat timing, ss_100C_1v60, func
    PASS flat timing, ss_100C_1v60, shift
    PASS flat timing, ff_n40C_1v95, func
    PASS flat timing, ff_n40C_1v95, shift
    PASS clock targets, ss_100C_1v60
    PASS layout targets
    signoff: every level and script passed

Every figure equals top-15's and slice-5's, so the layout repeats exactly
from committed files. Its lines stood in ``excerpts/signoff_tc_slice.txt``,
``excerpts/signoff_tc_top.txt`` and ``excerpts/targets_closing.txt`` until
the closing run of release 1.1 (top-18) replaced them, and are kept in the
history of the tag ``v1.0``.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-12 (2.92 x 1.75 mm)
     - top-16 (2.46 x 1.75 mm)
   * - die area
     - 5.090 mm²
     - 4.287 mm²
   * - top sign-off setup, hold
     - +0.562 ns, +0.099 ns
     - +0.338 ns, +0.106 ns
   * - flat setup, flat hold
     - +0.092 ns, -0.527 ns
     - +0.337 ns, +0.061 ns
   * - insertion, core skew
     - 6.533 ns, 2.046 ns
     - 5.257 ns, 0.425 ns
   * - tap spread, hold buffers
     - 0.030 ns, 2.49%
     - 0.029 ns, 0.80%
   * - IR drop, power
     - 0.21%, 85.8 mW
     - 0.18%, 84.2 mW
   * - wire length
     - 3.47 m
     - 3.19 m

top-17, spare groups
--------------------

The placement step inserts 50 spare groups after the scan chains are
stitched: 17 at the corners and centres of a 5 x 1 grid over the band, 25
on a 3 x 3 grid of the same kind over the top region and four on each read
strip. They are legalized with the rest. The slice of slice-7 is the level
below. A first placement dropped the top region's western points that lay
within 100 um of the band's eastern ones, and a repair buffer at the top
region's west edge was then 196.8 um from a group. With every point kept,
the largest routed distance is 167.7 um.

.. code-block:: text

   spares: 50 groups, 750 cells, largest reach 167.7 um from rebuffer935
   placed: wns 0.169 ns, tns 0.000 ns          (top-16: 0.133)
   cts: setup 0.988 hold 0.100                 (top-16: 0.559, 0.100)
   final: setup 0.363 hold 0.102               (top-16: 0.246, 0.119)

Sign-off of the working build passed 29 checks. It failed the record
(cell area 517,656 against 487,520 um², power 88.55 against 84.22 mW,
excepted endpoints 13,906 against 13,918) and therefore the level check,
which reads the slice's failed record. The record was written again from
slice-7 and top-17 (``signoff run --record`` on the placement, routing,
power, slack and exceptions checks).

The cell area grew by 30,136 um², of which the spares are 8,195. The rest
is repair: at the tree step, the repair rebuilt 2,388 cones of logic against
1,138 in top-16, which left about 4,000 more small gates (``remap*``
instances) and gave 0.4 ns more setup slack at that step. The top's clock
power rose from 10.96 to 13.25 mW and the slices' from 4 x 2.25 to 4 x
2.49 mW. The tree builder took each top group's three clock sinks as a
cluster of their own, since no other register stands near most grid
points, so the top's tree has 132 leaf buffers (``clkbuf_16``) against 71.

Hanging the spare sinks on the nearest leaf after the tree was tried once
and dropped. The leaves near the band's west end drive clock gates only,
whose clock pins are 1.5 ns ahead of their registers, and the nearest
ungated register was up to 990 um away. Spare flops then arrived at 2.7 ns
against 4.9 to 5.3 ns for the others (core spread 3.2 ns at the tree step).

The scan flush failed chain 2 on this build. The repair had put an
``inv_2`` and a ``bufinv_8`` on the chain between two flops, and the flush
counted the ``bufinv_8`` as a plain buffer, so it expected the pattern
inverted. It now counts ``bufinv`` cells as inverters, and every chain
passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-16
     - top-17
   * - placed cells, spares among them
     - 43,263, none
     - 48,574, 750
   * - cell area
     - 487,520 um²
     - 517,656 um²
   * - top sign-off setup, hold
     - +0.338 ns, +0.106 ns
     - +0.460 ns, +0.099 ns
   * - flat setup, flat hold
     - +0.337 ns, +0.061 ns
     - +0.452 ns, +0.093 ns
   * - insertion, core skew
     - 5.257 ns, 0.425 ns
     - 5.397 ns, 0.434 ns
   * - tap spread, hold buffers
     - 0.029 ns, 0.80%
     - 0.029 ns, 1.04%
   * - IR drop, power
     - 0.18%, 84.2 mW
     - 0.18%, 88.6 mW
   * - wire length
     - 3.19 m
     - 3.25 m

top-18, the closing run of release 1.1
--------------------------------------

``make signoff`` from a clean clone of commit 140ee21, with an empty
``build/``, at 8 threads, took 29 minutes::

    SIGNOFF PASS tc_slice: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    SIGNOFF PASS tc_top: 31 passed; not applicable: frozen, rebuilt, faults
    SCAN FLUSH PASS
    SCAN FLUSH PASS
    PASS flat timing, ss_100C_1v60, func
    PASS flat timing, ss_100C_1v60, shift
    PASS flat timing, ff_n40C_1v95, func
    PASS flat timing, ff_n40C_1v95, shift
    PASS clock targets, ss_100C_1v60
    PASS layout targets
    signoff: every level and script passed

The final DEF equals top-17's, so every figure is top-17's, and the record
written from top-17 passed. The lines are in
``excerpts/signoff_tc_top.txt``, ``excerpts/targets_closing.txt`` and
``excerpts/spares_tc_top.txt``, and the README's picture and the floorplan
document's clock and spare pictures were drawn from this run's final DEF.
