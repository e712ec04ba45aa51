Floorplan
=========

The top is a wide rectangle. The four slices stand in a 2 x 2 grid at the
west end, the top's own logic in a region east of them, and the four SRAMs
in a 2 x 2 group at the east end. A horizontal band between the two slice
rows carries the merge at its centre and runs east to the packer. Every size
below is in um and is set in ``flow/top/floorplan.tcl``. The slice size is
read from the slice's LEF, so the hardened view moves every boundary with
it.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Item
     - Size
     - Derivation
   * - slice
     - 625.6 x 625.6
     - 15,000 cells at about 13 um² a cell fill 195,000 um², which at 50%
       utilization is a square of 625 um, rounded to 230 rows and 1,360
       sites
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
       the merge. The plan's 149.6 um (55 rows) fitted a merge of the planned
       size. The synthesized merge has 15,455 cells, about 170,000 um², which
       at 50% over the band's 1,285 um length needs about 265 um. At 99 rows
       (269.28 um) the band still overflowed horizontally by 9,794 tracks
       (top-3), since the merge's stages and its sum pipeline fill it. At 140
       rows the band overflow fell to about 1,800 tracks at placement
       (top-4).
   * - plain channel
     - 29.9
     - It is at most 30 um wide by the specification. It carries 84
       neighbour wires straight across and the H-tree's vertical bar, and it
       holds one met4 strap of each supply.
   * - top region
     - 520.24
     - The top's own cells that are not in the band or beside the SRAMs
       (packer, AHB slave, bridge and configuration registers) at 50%, with
       a lane channel beside the east slices. The plan's 309 um held 17,000
       cells. The synthesized top has 34,056, so the region was widened to
       520 um, which brought placed timing from -0.344 to -0.093 ns
   * - write channel
     - 71.7
     - Port 0 of every macro (data 32, mask 4, address 8, two controls) and
       the port 1 address (9) make 220 wires, which need 71 um at 3.1
       tracks a micron. Both rows' top edges sit 0.8 um above a line of the
       6.9 um routing grid, which sets the channel in steps of 6.9.
   * - SRAM column gap
     - 60.26
     - the west column's port 1 and the east column's port 0 side pins, and
       rows wide enough to get taps
   * - east strip
     - 40.02
     - the east column's port 1 address and select pins on met3, out to
       the edge
   * - die
     - 2,915.02 x 1,746.24
     - the sum of the above with the hardened slice of 627.44 x 628.32,
       rounded up to whole sites and rows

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

SRAM group
----------

The macros are found by the number at the end of their instance name (macro
``i`` holds stream bits ``32i+31:32i``). Port 0 of the macro (write) has its
pins on the south edge in R0 and port 1 (read data) on the north edge, so the
lower row is mirrored and both rows' write pins face the write channel.

.. list-table::
   :header-rows: 1

   * - Macro
     - Orientation
     - Lower left corner
   * - 0
     - MX
     - (1,855.18, 438.2)
   * - 1
     - MX
     - (2,395.22, 438.2)
   * - 2
     - R0
     - (1,855.18, 914.3)
   * - 3
     - R0
     - (2,395.22, 914.3)

The macro blocks met1 to met3 over its whole area and met4 except at its pin
notches and rings, so wires pass over it only on met5. Read data leaves on
the outer edges, where the capture and output flops sit beside the output
pins.

Soft placement blockages cover the west channel, the strips, the plain
channel, the write channel and the SRAM column gap. The placer otherwise
fills the channels, and their mouths overflow.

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
     - beside the read side of the lower and upper macro row
   * - south
     - met2
     - AHB, then scan
     - 115
     - under the top region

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
whole block, with each SRAM at 5 mW, the middle of a met5 strap lies 1.45 mm
from either feed and drops about 0.3% of the supply. Most of the top's 2%
is left for vias, met4 and the rails, and the slice has its own 1%.

Well taps stand every 14 um in every row, so every cell lies within the
kit's 15 um of a tap. Every gap between a macro and the core edge, or
between two macros, is either zero or wider than 14 um, since shorter rows
get no tap.

Clock tree
----------

``core_clk`` enters at the southwest corner. A trunk runs north in the west
channel to the band and east along the band to the plain channel's axis at
the band's centre (692.53, 817.36). There the H branches. Its vertical bar
runs on met4 along the channel's axis to the rows of the slices' clock pins,
and its arms run on met5 over the slices to the four taps, one at each
slice's centre. A further branch runs east along the band to the top's own
tree, which serves the merge, the packer and the SRAM clock pins and is
balanced to the slices' flops.

``flow/top/clock.tcl`` places the trunk, H and branch buffers itself, hands
only the leaf nets behind the branch to the tree builder, and writes the tap
positions to ``clock_taps.txt`` in the build's reports. In top-6 the taps
stood at the slices' clock pins as follows, with their arrival at
ss_100C_1v60 on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Slice
     - x
     - y
     - Arrival (ns)
   * - u_slice0
     - 363.86
     - 368.56
     - 1.863
   * - u_slice1
     - 363.86
     - 1,377.68
     - 1.863
   * - u_slice2
     - 1,021.20
     - 1,377.68
     - 1.862
   * - u_slice3
     - 1,021.20
     - 368.56
     - 1.862

The slice's own tree adds 2.15 to 2.30 ns behind its tap (from its timing
view), so the top's own flops and the SRAM clock pins are balanced to about
5.1 ns, the mean of the slices' flops.
