Power recovery (release 2.0)
============================

Release 1.1's spare groups raised the typical-corner power of the top from
84.22 mW (release 1.0, top-16) to 88.55 mW (top-18), and the slice from
5.386 to 5.780 mW (slice-6 to slice-8). The top's figure counts each slice
at the power of its own run, so the top's own cells account for 2.76 mW and
the four slices for 1.58 mW.

Analysis
--------

``scripts/power_split.py`` splits sign-off's per-instance power
(``power/instances.tsv``) of each run by cell name and by the final DEF's
nets: the spare cells, the clock cells whose output net reaches a spare
clock pin, the rest of the clock tree, the cells that repair adds
(``rebuffer``, ``remap``, ``hold`` and the other repair prefixes, antenna
cells included) and everything else. Fill, tap and decap cells are left
out. The runs were read from the kept clean builds of 27e5401 (release 1.0)
and 140ee21 (release 1.1), which ran sign-off on the same workload.

Top, own cells (the slices and the SRAMs' 5 mW each are counted apart):

.. list-table::
   :header-rows: 1

   * - Category
     - 1.0 cells
     - 1.0 mW
     - 1.1 cells
     - 1.1 mW
   * - spare cells
     - 0
     - 0.000
     - 750
     - 0.486
   * - clock leaves of spares
     - 0
     - 0.000
     - 59
     - 1.489
   * - clock tree, other
     - 642
     - 10.919
     - 682
     - 11.722
   * - repair's cells
     - 9,823
     - 3.695
     - 14,571
     - 3.632
   * - rest
     - 32,806
     - 28.061
     - 32,520
     - 28.105
   * - all (SRAMs' Liberty power included)
     - 43,271
     - 42.674
     - 48,582
     - 45.433

Slice:

.. list-table::
   :header-rows: 1

   * - Category
     - 1.0 cells
     - 1.0 mW
     - 1.1 cells
     - 1.1 mW
   * - spare cells
     - 0
     - 0.000
     - 240
     - 0.156
   * - clock leaves of spares
     - 0
     - 0.000
     - 22
     - 0.220
   * - clock tree, other
     - 402
     - 1.895
     - 399
     - 1.919
   * - repair's cells
     - 1,640
     - 0.187
     - 1,836
     - 0.184
   * - rest
     - 15,802
     - 3.304
     - 15,780
     - 3.302
   * - all
     - 17,844
     - 5.386
     - 18,277
     - 5.780

What each measure can save, read from these tables:

- Spare flops behind their gate: the flops' clock pins are most of the
  spare cells' power (0.378 of 0.486 mW at the top, 0.121 of 0.156 mW in a
  slice); the gates' own clock pins remain (0.108 and 0.035 mW).
- No leaf of their own: the leaves that reach spare pins cost 1.489 mW at
  the top and 0.220 mW a slice, and the tree above them 0.80 mW more at the
  top. With one sink a group, most of this returns.
- Leaf sizes: the top's tree is 11.7 mW, of which the leaves behind clock
  gates are mostly ``buf_16`` (451 in release 1.1). Sized to their loads
  they can give back a share of it beyond the spares' cost.
- Repair: the repair's cells cost about the same power in both releases
  (3.7 and 3.6 mW) but 30,000 um² more area (``remap`` cells from 12,000 to
  41,000 um²). The measure serves the area goal, not power.

The sum for the slice is about 0.36 mW of the 0.39 mW, which puts 5.50 mW
within reach, so the concern of the review (DR-37) is not confirmed. For the
top, 2.3 to 2.8 mW of its own and 1.4 mW through the slices make 85.5 mW
reachable without the leaf sizes.

Layout runs
-----------

Every run below is the layout flow at 8 threads on release 2.0's RTL. The
figures are the flow's own (placement estimates at the tree step,
extraction of the routed design for the final setup and hold); the power
figure is sign-off's power check alone (``--only power``) where it ran.
Sign-off figures of the closing run are in ``release.rst``.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - Run
     - Change
     - Result
   * - slice-11
     - spare gates taken off the clock before the tree and hung afterwards
       on the leaf of the nearest ungated register
     - nearest ungated registers 265 to 572 um away, since most slice
       registers are gated; given up
   * - slice-12
     - the leaf chosen by the offset of the spare flops from their eight
       nearest registers, weighed against wire
     - offsets -0.35 to +0.03 ns; the spare timing check passed at ff
       (worst link 0.099 ns), but the spare flops widened the slice's
       insertion spread from 0.28 to 0.58 ns
   * - top-19
     - as slice-12 at the top, with a delay cell of its own for a group
       that no leaf within 100 um served within 0.1 ns
     - leaves of the ungated tree stand far apart: offsets up to +0.72 ns
       and wires up to 950 um; spare timing failed at ff (worst link
       -0.167 ns)
   * - top-20, slice-13
     - spare gates left on the clock as sinks of the tree, which balances
       each to the delay behind it; nothing built behind them
     - offsets -0.18 to +0.11 ns at the top, -0.12 to +0.11 in the slice;
       spare timing passed at ff (0.030 ns) and ss (0.347 ns); top cell
       area 549,518 um² with 80,689 um² of ``remap`` cells; slice power
       5.565 mW
   * - top-21
     - repair without rebuilding cones after the tree and on the router's
       estimate
     - 499,620 um², setup -0.349 ns
   * - top-22
     - cones rebuilt after the tree only
     - 504,946 um², setup +0.144 ns, insertion 5.928 ns (estimate)
   * - top-23
     - leaves built at ``clkbuf_16`` and each sized down to its load
       (0.18 ns slew, 50 ps added delay); the top's tree cells dont_touch
       during repair, which had taken them up to ``buf_16``
     - 492,137 um², setup +0.131 ns, insertion 5.386 ns
   * - slice-14, top-24
     - leaf sizes in the slice too (50 leaves smaller)
     - slice power 5.509 mW; top 495,693 um², setup +0.116 ns, hold
       +0.099 ns, insertion 5.584 ns, core spread 0.456 ns (estimates).
       The candidate for the closing run
   * - slice-15, top-25
     - slice leaves allowed 0.1 ns of added delay (101 leaves smaller)
     - slice power 5.459 mW; the top placed differently and missed:
       setup -0.047 ns, insertion 6.017 ns and core spread 0.709 ns
       (estimates). Taken back to slice-14's setting
   * - slice-14, top-24 sign-off
     - ``make signoff`` of 812e884 in a clean clone
     - slice: every check but ``constrained`` (the spare gates' GATE
       pins, timed as unknown by ``set_logic_dc``, counted as 16
       unconstrained endpoints), the power goal (5.509 mW) and the record.
       Top: 85.25 mW by the power check's instances (goal 85.5), 495,693
       um²; ``constrained`` failed the same way on 50 pins, and ``antenna``
       on one net at a ratio of exactly 400 (the limit), which the router's
       own check had passed
   * - top-26
     - spare gates timed with SCE taken as on (``set_case_analysis``), so
       GATE stays a constant; after detailed routing, diodes for every net
       within 10% of the antenna limit
     - slice layout unchanged (same DEF and views); the slice's
       ``constrained``, ``exceptions``, ``sdc`` and ``clocks`` pass. Top:
       4 more diodes, 495,762 um², setup +0.115 ns and hold +0.099 ns on the
       flow's extraction. The closing run of cf02a14 (``release.rst``)
   * - slice-16
     - power recovery after the tree (``-recover_power`` with 0.4 ns of
       setup kept), the plan's measure on the repair
     - the recovery changed no cell, since the repair before it already
       sizes cells down for area (714 of 1,640 resized cells); the power
       check read 5.506 mW. Taken back
   * - slice-17
     - leaves sized within 0.20 ns of slew at ss in place of 0.18 (about
       0.135 ns at the typical corner, against sign-off's 0.15), added
       delay still 50 ps
     - slice power 5.495 mW; sign-off setup +0.562 ns, hold +0.155 ns,
       clock slew 125 ps (112 before), ``clocks`` and ``electrical`` pass
   * - top-27
     - on slice-17: ``test_mode`` left free in the layout's SDC with a
       9.2 ns bound from ``core_rst_n`` to the slices' reset pins; the ECO
       repairs slew and load again after each reroute
     - ``test_mode``'s own launch into the AHB side missed the 12.5 ns
       bound by 0.615 ns (flow's extraction); not a path that sign-off times
   * - top-28
     - ``test_mode``'s own launches not timed in the layout
     - the reset's path to the slices fell from 9.29 to 2.98 ns; setup
       +0.116 ns on the flow's extraction; ECO rounds rerouted 133, 8 and
       3 nets
   * - top-29
     - slice views written on the slice sign-off run's extraction
     - setup -0.076 ns on the flow's extraction, +0.059 ns at sign-off;
       ``electrical``, ``slack`` and ``clocks`` pass
   * - top-30
     - setup repair in the ECO's first round on the extraction
     - the repair reached +0.052 ns, but the rerouted nets left -0.157 ns.
       Taken back
   * - top-31
     - the repair on global routes keeps 0.15 ns of setup
     - global route +0.245 ns, routed +0.043 ns on the flow's extraction,
       sign-off +0.220 ns and hold +0.099 ns; the top's own cells and the
       SRAMs 62.79 mW, 84.77 mW with four slices at 5.495 mW; flat shift
       timing at ss +3.909 ns. The closing run of a8fd075 reproduced it,
       with cell area 505,873 um² over its goal and one DRC miss (m4.7)
   * - top-32
     - as top-31, with 0.05 ns of setup kept on global routes
     - 501,208 um², setup -0.168 ns on the flow's extraction
   * - top-33
     - as top-31, with a hold margin of 0.05 ns in place of 0.1
     - global route setup -0.178 ns (a scan enable path in the bridge
       stayed behind), 506,024 um²
   * - top-34
     - setup margin 0.05 ns and hold margin 0.05 ns
     - 493,708 um², setup -0.188 ns on the flow's extraction
   * - top-35
     - as top-31, with ``test_mode`` held at 0 again, so that the reset
       bypass is not timed
     - 498,473 um², setup +0.234 ns on the flow's extraction: timing the
       bypass costs about 7,400 um² of repair
   * - top-36
     - ``test_mode`` held at 0, and the bypass bounded in two parts: 3.0 ns
       from the port to the multiplexer and 6.5 ns from the reset register
       to the slices' pins
     - 511,389 um²; the repair after the tree started 1.74 ns short on the
       slices' reset pins. Taken back
   * - top-37
     - top-31 with the PDK's hole areas on met3 to met5 in the router's
       technology LEF
     - the met4 loop of top-31 is gone; timing and area as top-31. The
       closing run of c06ee8b
   * - top-38
     - top-37 with the repair after the tree and on global routes held to
       the steps that change a few cells at a time, since the repair's
       own report says that its sizing of all cells together changes
       mostly cells on paths that met (5,459 cells resized after the tree
       for 25 failing ends on top-37, 6,961 on global routes for 159)
     - after the tree 66 cells resized and setup +0.221 ns; on global
       routes the repair stopped 0.152 ns short on ``scan_en`` paths into
       the bridge's ``hclk`` registers, routed -0.411 ns on the flow's
       extraction; about 488,100 um². Taken back
   * - top-39
     - top-38 with ``scan_en`` timed into the ``hclk`` registers against
       ``hclk``'s mean arrival: the crossing bound from ``core_clk`` had
       left those paths 1.4 ns after the core tree's latency, which the
       port's delay carries (integration notes, Port budgets)
     - global route -0.004 ns, routed -0.289 ns on the flow's extraction,
       about 483,500 um²; the worst paths run from
       ``u_packer.pack_count[0]``, whose clock comes 0.5 ns after that of
       the ``fold_low`` registers it reaches, and the few-cell repair
       stopped where a step cost more area than its gain was worth. Taken
       back
   * - top-40
     - top-37 with ``scan_en`` timed as in top-39, and the repair as
       before
     - after the tree +0.473 ns, global route +0.158 ns, routed +0.107 ns
       on the flow's extraction; 495,602 um² by the layout's placement
       report, 1,223 hold buffers on global routes against 1,556; sign-off's
       slack, electrical, clocks and power checks (``--only``) pass with
       setup +0.262 ns, hold +0.096 ns and 84.735 mW. The closing run of
       adb16e7 (``release.rst``)
   * - top-41
     - top-40 with the few-cell repair after the tree only
     - global route +0.199 ns, routed -0.127 ns on the flow's extraction,
       about 501,200 um². Taken back

The top's results move by several tenths of a nanosecond between runs
whose only change is the slice's views, because timing-driven placement
reads them. Judged on one run each, the settings above are not a sweep.

Leaf sizes on the release
-------------------------

The tree step sizes each leaf whose sinks are all register or gate clock
pins to the smallest buffer of its family that keeps their slew within the
limit and delays them by at most 50 ps, so that the balance that the tree
builder struck holds. On top-40's final netlist (c01e577's closing run)
the leaves' drive follows their sink counts:

.. list-table::
   :header-rows: 1

   * - Leaf
     - Leaves
     - Sinks, least, median and most
   * - ``buf_12``
     - 271
     - 12, 19, 23
   * - ``buf_8``
     - 63
     - 8, 16, 18
   * - ``buf_6``
     - 7
     - 8, 10, 13
   * - ``clkbuf_8``
     - 86
     - 2, 11, 13
   * - ``clkbuf_4``
     - 7
     - 1, 1, 4

The 271 gated leaves at ``buf_12`` take 1.44 mW of internal power at the
typical corner. Which of the slew limit and the 50 ps bound stopped each
of them at that size was not recorded. Nets named as leaves that also drive further buffers, the
SRAMs' clock pins and the ``hclk`` leaves keep ``clkbuf_16`` (31 cells).
A smaller buffer list for the trees behind clock gates, given to the tree
builder so that it balances with them, was not tried.

Repair and correlation with sign-off
------------------------------------

The layout's repair already sizes cells down for area in each setup
repair, so a recovery pass after the tree found nothing to give back
(slice-16). On the routed top of the release, recovery with every cell
free and setup and hold kept at zero on the flow's own extraction changed
no cell either (``make recover-probe-top`` on top-40: setup +0.107 ns,
hold +0.088 ns and 494,911 um² by its own count, which leaves the
antenna diodes out, before and after; the probe writes
nothing back). Read on sign-off's own extraction of the same top
(``PROBE_SPEF_DIR`` set to the closing run's ``parasitics`` folder, run
recover-probe-2 on c01e577's build), setup stood at +0.259 ns and hold at
+0.097 ns, and the recovery tried sizing, buffer removal and a finishing
pass and took each back, so again no cell changed::

    Iter | Removed Buffers | Resized Gates | ... | WNS
       0 |               0 |             0 | ... | 0.259
     1sx |               0 |             0 | ... | 0.259
     2bx |               0 |             0 | ... | 0.259
     3fx |               0 |             0 | ... | 0.259
    cells removed or resized: 0; cells in all before and after: 264470, 264470

On the routed slice of the same build (``make recover-probe-slice`` with
``PROBE_SPEF_DIR`` set to the slice sign-off run's parasitics, run
recover-probe-3), the recovery resized 488 cells (350 down, 138 up) and
inserted 23 buffers, which took 1,455 um² (0.7%) of cell area and setup
from +0.558 to +0.014 ns::

    before: setup 0.558 ns, hold 0.123 ns, cell area 207209 um2
    after:  setup 0.014 ns, hold 0.122 ns, cell area 205754 um2
    power at ss with the tool's default activity, for comparison only: 23.407 mW before, 23.335 mW after

The probe's own power figure fell by 0.3%, which would be about 0.02 mW of
the slice's 5.495 mW at sign-off's workload. That is not worth the 0.54 ns
of setup that it spends, the rerouting of the changed nets and a new
sign-off of both levels, so it was not taken. The setup target of the top's repair is set by how the flow's
estimates correlate with sign-off:

.. list-table::
   :header-rows: 1

   * - Run
     - Global route estimate
     - Routed, flow's extraction
     - Sign-off, ss
   * - top-26
     - +0.307
     - +0.115
     - +0.326
   * - top-29
     - +0.143
     - -0.076
     - +0.059
   * - top-31
     - +0.245
     - +0.044
     - +0.220
   * - top-40
     - +0.158
     - +0.107
     - +0.262

Detailed routing takes 0.05 to 0.4 ns from the global route estimate, and
sign-off reads 0.13 to 0.21 ns better than the flow's own extraction. The
repair on global routes therefore keeps 0.15 ns of setup (top-31), and no
setup repair runs on the routed top, since rerouting its changes cost more
than it gained (top-30).

Reset bypass in test mode
-------------------------

The slices' timing views time ``rst_n`` from the slice's own clock pin, so
a bound from the ``core_rst_n`` port that ignores clock latency gives the
top the slice's clock insertion (about 2.8 ns at ss) more than the flat
path has. The layout held ``test_mode`` at 0 and never saw the path, which
ran 9.29 ns in the top and 4.3 ns in the slice against 12.5 ns (top-26).
The layout now leaves ``test_mode`` free and bounds the top's share at
9.2 ns against the views, which took it to 2.98 ns (top-28).

Timing views
------------

The slices' views were timed on the layout tool's extraction of the
routed slice, while flat timing, the hand-off and sign-off read the
sign-off run's. The two put different loads on the slice's clock tree
(4 to 7% more capacitance on the clock nets of the ``in_lane`` hold path in
the sign-off extraction), so the hold arcs at the lane pins came out 46 ps
short at ss and 24 ps at ff, and the top's slow model was 48 ps optimistic
on ``in_lane`` hold. Written on the sign-off extraction, the model differs
by 2 ps at ss and 1 ps at ff on the closing run of cf02a14's layout, which
is why the slice's sign-off now runs before its views and the top's
layout. The difference lies in the extractors: on slice-17 the layout's
extraction holds 11% more capacitance in all than sign-off's and 0.86 to
1.40 times as much by clock net, while OpenROAD's extraction of the
layout's own DEF with sign-off's rules and cut resistances equals
sign-off's net by net (``make extraction-compare-slice``).
