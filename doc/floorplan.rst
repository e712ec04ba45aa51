Floorplan
=========

The top is a wide rectangle of 2,455.02 x 1,746.24 um. The four slices stand
in a 2 x 2 grid at the west end, with a horizontal band between the two
slice rows that holds the merge. The four SRAMs stand in two pairs, one in
the north-east and one in the south-east corner, and the top's own logic
fills the region between the pairs, level with the band. The band's east
end therefore opens onto the packer over its whole height, and both pairs
turn their write ports towards it. Every size below is in um and is set in
``flow/top/floorplan.tcl``. The slice and SRAM sizes are read from their
LEFs, so the hardened view moves every boundary with it.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Item
     - Size
     - Derivation
   * - slice
     - 627.44 x 628.32
     - 50% placement density of the synthesized netlist with its scan
       flops (``flow/slice/settings.tcl``), a core of 1,354 sites by 229
       rows and a margin of one row and five sites
   * - west channel
     - 50.14
     - The 96 lanes of one slice turn north or south here on met2 and met4.
       After the routing adjustments these give 2.4 tracks a micron, so 96
       lanes with a fifth spare need 48 um (109 sites).
   * - north and south strips
     - 54.4
     - The 96 lanes of NE or SE run east on met1 and met3, which give 2.9
       tracks a micron after adjustment. 96 lanes need 33 um. The rest
       carries the outer slices' scan wires and keeps 20 full rows.
   * - band
     - 380.8
     - It carries east the merged list and partial sums in two halves (231
       wires), the configuration bus (52) and fast control (3), and holds
       the merge. The synthesized merge has about 15,500 cells and 160,000
       um², which fill the band to about a third. At 99 rows (269.28 um) the
       band overflowed horizontally by 9,794 tracks (top-3), and at 140 rows
       it routes.
   * - plain channel
     - 29.9
     - It is at most 30 um wide by the specification. It carries 84
       neighbour wires straight across and the H-tree's vertical bar, and it
       holds one met4 strap of each supply.
   * - corridor
     - 60.26
     - Beside the east slices and the west SRAMs. SE's and NE's 96 lanes
       each turn here to those slices' lane pins, whose R0 west edge faces
       east, and the west macros' port 0 side pins (9 each) open onto it.
       96 lanes at 2.4 tracks a micron with a fifth spare need 48 um, and
       the rest keeps rows wide enough for taps.
   * - top region
     - 1,120.10 x 865.20
     - Between the SRAM pairs, level with the band, from the slices to the
       east edge. It holds the packer, the frame append, the read and
       output registers, the AHB slave, the bridge and the configuration
       registers, about 268,000 um² of cells at placement (28%, top-15),
       and leaves the band's 231 wires and the 136 write wires of each pair
       short straight runs.
   * - SRAM column gap
     - 60.26
     - the west macro's port 1 and the east macro's port 0 side pins (13
       pins), and rows wide enough to get taps
   * - read strips
     - 44.90 and 41.14
     - Each pair reads into a strip along the die's edge, where its read
       data (64 wires) is captured. The strip is at least 40.8 um (15 rows)
       and grows to put each macro's top edge 0.8 um above a line of the
       6.9 um routing grid.
   * - east strip
     - 40.02
     - the east macros' port 1 address and select pins on met3, and the
       output lanes from the read strips to their pins
   * - die
     - 2,455.02 x 1,746.24
     - the sum of the above, rounded up to whole sites and rows

Outline
-------

The specification's outline is at most 4.4 mm². The die is 4.287 mm²:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (mm²)
   * - four slices
     - 1.577
   * - four SRAMs
     - 0.763
   * - band
     - 0.489
   * - top region
     - 0.969
   * - west channel, north and south strips, plain channels
     - 0.266
   * - corridor, SRAM column gaps, east strip, read strips
     - 0.223
   * - die
     - 4.287

The slice column fixes the height at 1,746.24 um. A 2 x 2 group of macros
kept on the band's axis within 4.4 mm² leaves a corridor of about 125 um
between the slices and the macros, which must carry the band's wires and
the write bus past the group. Moving the group off the axis into one corner
(top-13) left the band's east end open to the top region over only 156 um
of its 381 um, and the merge's wires and the write bus crowded that mouth
and the column gap: 14,100 tracks of overflow at placement and -0.524 ns.
A single column of four macros on the east edge needs five pin gaps, about
210 um in all, which the slice column's height does not leave. The two
corner pairs keep the channel widths of the first routed top, open the
band's whole end onto the packer, and face every write port to the top
region: 6,172 tracks of overflow at placement and +0.255 ns (top-14).

Slices
------

Slice ``s`` is found by the number at the end of its instance name and is
placed as follows, so that each copy's R0 north edge faces its vertical
neighbour across the band and its R0 east edge faces its horizontal
neighbour across the plain channel.

.. list-table::
   :header-rows: 1

   * - Slice
     - Place
     - Orientation
     - Lower left corner
   * - 0
     - SW
     - R0
     - (50.14, 54.4)
   * - 1
     - NW
     - MX
     - (50.14, 1,063.52)
   * - 2
     - NE
     - R180
     - (707.48, 1,063.52)
   * - 3
     - SE
     - MY
     - (707.48, 54.4)

The slice's pins stand on the edges that its ports use, in R0:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - west, from 26% to 97% of the height
     - met3
     - ``lane`` (96)
   * - north, west part
     - met2
     - ``vert_out_sum`` and ``vert_in_sum``, alternating bit by bit
   * - north, middle
     - met2
     - ``cfg_*``
   * - north, east part
     - met2
     - ``rank_*`` and ``coarse_sum``, which in every copy is the end
       nearest the merge
   * - east, south half
     - met3
     - ``horiz_out_sum`` and ``horiz_in_sum``, alternating bit by bit
   * - east, north end
     - met3
     - ``rst_n``, ``bx_phase``, ``bcr``, ``slice_id``
   * - south
     - met2
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - centre
     - met4
     - ``core_clk``, 1.6 x 3.2, placed between two supply straps

Output bit ``k`` of a neighbour bus sits next to input bit ``k``. Mirroring
then puts each output opposite its partner's input, so the neighbour wires
cross the band and the plain channel straight. With the two buses one after
the other, every wire would instead run half a slice along the channel,
which overflowed it.

The slice keeps its own met4 1.8 um clear of the clock pin, and its
abstract opens the met4 obstruction 1.0 um around the pin, so that the
top's arm drops onto it from met5 by one via.

Slices route met1 to met4. Their supply pins are their met4 straps (1.6 wide
every 13.57, alternating), and the top reaches them only from met5.

SRAM pairs
----------

The macros are found by the number at the end of their instance name (macro
``i`` holds stream bits ``32i+31:32i``). Port 0 of the macro (write) has its
pins on the south edge in R0 and port 1 (read data) on the north edge, so the
southern pair is mirrored and both pairs' write pins face the top region.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left corner
   * - 0
     - MX
     - (1,395.18, 44.90)
   * - 1
     - MX
     - (1,935.22, 44.90)
   * - 2
     - R0
     - (1,395.18, 1,307.60)
   * - 3
     - R0
     - (1,935.22, 1,307.60)

The macro blocks met1 to met3 over its whole area and met4 except at its pin
notches and rings, so wires pass over it only on met5. Read data leaves on
the outer edges into the read strips, where the capture registers sit, and
the output registers stand beside the output pins.

Soft placement blockages cover the west channel, the strips, the plain
channel, the corridor, the SRAM column gaps and the east strip beside the
macros. The placer otherwise fills the channels, and their mouths overflow.
The read strips are left open for the read capture.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Count
     - Place
   * - west
     - met3
     - ``core_clk``, ``core_rst_n``
     - 2
     - within 12 um of the southwest corner
   * - west
     - met3
     - ``in_lane[95:0]`` (SW), ``in_lane[383:288]`` (SE)
     - 192
     - beside SW's own lane pins
   * - west
     - met3
     - ``fast_bcr``
     - 1
     - at the band
   * - west
     - met3
     - ``in_lane[191:96]`` (NW), ``in_lane[287:192]`` (NE)
     - 192
     - beside NW's own lane pins
   * - east
     - met3
     - ``out_lane[63:0]``, ``out_lane[127:64]``
     - 128
     - along the outer half of the southern and the northern pair, beside
       the read strip of that pair
   * - south
     - met2
     - AHB, then scan
     - 115
     - under the corridor, the southern pair and the east strip

The 387 west-edge pins need 526 um of edge at the least spacing of two met3
tracks (1.36 um). Each pin stands beside the near slice's own lane pins, so
its wire crosses the west channel straight. The far column's lanes share
that stretch and cross the near slice on met5, which the slices leave free.
With SE's lanes at the south end instead, their turns into the strip
overflowed the west channel by 1,141 tracks (top-4 trial).

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch of each net
     - Where
   * - met1
     - horizontal
     - 0.48
     - rows
     - followpin rails in every row
   * - met4
     - vertical
     - 1.6
     - 27.6
     - outside the slices and SRAMs, the two nets 13.8 apart
   * - met5
     - horizontal
     - 3.2
     - 41.19
     - over the whole die, the two nets 20.595 apart

The met4 straps are placed 6.9 either side of the plain channel's axis, so
that the channel's rows get both supplies and the H-tree's bar keeps the
axis. The met5 straps leave each slice's clock pin between a VDD and a VSS
strap, where the H-tree's arms arrive. The pitch is stretched from 40.8 so
that 49 half pitches span the 1,009.12 um between the two rows of clock
pins, and both rows fall midway. A macro grid joins each slice's met4
straps and each SRAM's met4 ring sides to the met5 straps.

The chip feeds the block at both ends of every met5 strap, on the west and
east edges. These points are written to ``power_sources.toml`` in the build
folder and are sign-off's ``power.sources``. At an assumed 120 mW for the
whole block, with each SRAM at 5 mW, the middle of a met5 strap lies 1.23 mm
from either feed and drops under 0.3% of the supply. Most of the top's 2%
is left for vias, met4 and the rails, and the slice has its own 1%.

Well taps stand every 14 um in every row, so every cell lies within the
kit's 15 um of a tap. Every gap between a macro and the core edge, or
between two macros, is either zero or wider than 14 um, since shorter rows
get no tap.

Spare cells
-----------

Both levels carry spare groups in their base layers, so that a later
change can be made in metal only. A group is 15 cells:

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - Cell
     - Count
     - Connection
   * - ``sky130_fd_sc_hd__conb_1``
     - 1
     - the group's own tie, ``LO`` and ``HI``
   * - ``nand2_2``, ``nor2_2``, ``inv_2``
     - 2 each
     - inputs low, outputs open, dont_touch
   * - ``mux2_2``, ``xor2_1``, ``a21oi_2``, ``buf_4``, ``clkbuf_4``
     - 1 each
     - inputs low, outputs open, dont_touch
   * - ``sdfrtp_2``
     - 2
     - ``CLK`` on the group's ``GCLK``, ``D``, ``SCD`` and ``SCE`` low,
       ``RESET_B`` high, ``Q`` open
   * - ``sdlclkp_2``
     - 1
     - ``CLK`` a sink of the ``core_clk`` tree, ``GATE`` and ``SCE`` low,
       ``GCLK`` to the group's two flops

From release 2.0 the flops are behind their group's own clock gate, which
is held off, so they do not toggle and the tree sees one sink a group.
Every spare cell is dont_touch and is fixed once placement has legalized
it. The tree builder takes each spare gate as a sink and balances it to the
delay behind it; nothing is built behind the gate and the gate is not
moved. The constraints time the gates' ``GATE`` pins as unknown, so the
flops stay clocked and timed. The spare flops are on no scan chain, since
the groups are inserted after the chains are stitched. A spare flop that a
metal-only change uses joins a chain then, as ``spare_region_g01_sdfrtp_2_0``
joined chain 6 in release
1.2. Each group is created at its grid point after the
first global placement and is legalized with the rest of the cells, with
one free site on each side of ``conb_1``.

A fix made with a spare is routed Manhattan, so the reach of a grid is the
routed length from the farthest point to its nearest group. Both levels'
grids are chosen for a reach of about 160 um.

.. list-table::
   :header-rows: 1
   :widths: 16 34 14 36

   * - Region
     - Grid
     - Groups
     - Reach of the grid (um)
   * - slice core
     - 4 x 4 at the centres of 155.7 x 155.7 cells
     - 16
     - 155.7 (half a pitch each way)
   * - band
     - corners and centres of 5 x 1 cells of 249.0 x 340.8, 20 inside
       the band's edges
     - 17
     - 147.4 (a quarter of width plus height)
   * - top region
     - corners and centres of 3 x 3 cells of 360.0 x 275.1, 20 inside
       its edges
     - 25
     - 158.8
   * - read strips
     - four on each strip's axis, 254.8 apart
     - 8
     - 149.9 (half a pitch plus half the strip)

A square grid of pitch *p* reaches *p* at its cells' corners, so the
slice's grid of four by four just meets the reach, and its centre is left
to the clock root. In the top, groups at the corners and the centres of a
grid's cells reach a quarter of a cell's width plus height, and
``flow/top/place.tcl`` takes the fewest cells that keep this within
160 um. Neighbouring groups there stand about 225 um apart. The read strips
hold the read capture and output registers, more than 400 um from the
nearest group of the top region, so they have a row of their own.

The west channel, the lane strips, the plain channels, the corridor, the
SRAM column gaps and the east strip hold repeaters only and get no groups.
A slice holds 240 spare cells (1.5% of its 16,152) and the top 750 (2.2% of
its own 34,027). The slice's 50% stays the placement density of the
synthesized netlist, before buffers and spares, so the slice, the die, the
taps and the supply feed points are those of release 1.0.

The placement stage of each level writes ``spares.txt`` in its reports:
every spare instance with its cell and place, the count by cell, each
group's centre, and the largest routed distance from a logic cell of the
logic regions to its nearest group's centre. In top-17 and slice-7, and again in the closing run top-18 and slice-8, that
distance is 167.7 um in the top (a repair buffer at the top region's north
edge) and 162.1 um in the slice (a port buffer at the core's edge).

.. figure:: tc_top_spares.png
   :width: 100%

   The routed top (top-45) with each spare group marked by a red square,
   over the standard cells' area by 4 um pixel, from
   ``make picture-spares-top``.

Clock tree
----------

``core_clk`` enters at the southwest corner. A trunk runs north in the west
channel to the band and east along the band to the plain channel's axis at
the band's centre. There the H branches. Its vertical bar runs on met4
along the channel's axis to the rows of the slices' clock pins, and its arms
run on met5 over the slices to the four taps, one at each slice's centre. A
further branch runs east along the band from the H's input to the top's own
tree, which serves the merge, the packer, the registers of the top region
and the SRAM clock pins.

``flow/top/clock.tcl`` places the trunk, H and branch buffers itself, and
moves each clock gate to the centre of the registers that it drives before
the tree builder builds the trees behind the gates and the branch. The
placer leaves a gate beside its enable logic, up to 700 um from its
registers, and the tree behind it then needs repeaters before it can branch.
With the gates moved, the top's registers are clocked about 0.5 ns earlier.
Before that, a gate whose registers lie in two groups more than 150 um
apart, with at least eight in the smaller, gets a copy of itself for that
group, with the same clock, enable and scan enable. The tree behind a gate
is balanced to its furthest register, and the top's tree to its latest
gate, so a few far registers would make the whole top late. In release 2.2
this splits the merge's two gates, whose event, validity and resync
registers stand beside fast control and the packer (30 and 45 registers,
387 and 319 um from the merge's lists).

From release 2.0 the leaves are built at ``clkbuf_16`` and then each is
sized down, within its own family (``clkbuf_4`` to ``clkbuf_16``,
``buf_4`` to ``buf_16``), to the smallest size that keeps the slew at its
sinks within 0.18 ns on the slow corner's estimates and delays them by no
more than 50 ps, so that the tree's balance holds. The top's tree cells
are then held at those sizes through repair, which would otherwise take
the leaves behind the clock gates up to ``buf_16``. The slice's leaves are
sized the same way. Spare gates and the leaves that reach them are part of
the tree like any other sink (see Spare cells).

The top's tree and the slices' registers are then balanced
(``flow/top/clock_balance.tcl``). A slice's register is clocked at its tap's
arrival plus its view's insertion at the tap's slew, with the late derate.
Delay cells go ahead of the branch's root where the top is early and ahead
of the H's centre where it is late, and the branch root's size gives the
last step. The tree step balances on estimates that read the PDK's
slow-corner extraction rules, since the platform's wire values read the
top's tree 0.7 ns earlier than sign-off does and these rules 0.3 ns. The ECO
stage extracts the routed tree, balances again where the two sides differ
by more than 0.1 ns, and chooses its cells on estimates aimed at the
extracted offset. ``clock_taps.txt`` in the build's reports gives the taps
and arrivals of the routed tree from the final extraction.

In top-45 the taps stand at the slices' clock pins as follows, with their
late arrival at ss_100C_1v60 on sign-off parasitics flat across both
levels:

.. list-table::
   :header-rows: 1

   * - Slice
     - x
     - y
     - Arrival (ns)
   * - u_slice0
     - 363.86
     - 368.56
     - 2.599
   * - u_slice1
     - 363.86
     - 1,377.68
     - 2.602
   * - u_slice2
     - 1,021.20
     - 1,377.68
     - 2.631
   * - u_slice3
     - 1,021.20
     - 368.56
     - 2.629

.. figure:: tc_top_clock.png
   :width: 100%

   The routed top (top-45): the clock nets over the placement density of the
   standard cells, from ``make picture-clock-top``.

The flops of both levels, the spare flops among them, are clocked at 4.918
to 5.358 ns and the SRAM clock pins at 4.897 to 5.021 ns, so the insertion
is 5.358 ns and the core skew 0.439 ns (``make clock-targets``, top-45).
