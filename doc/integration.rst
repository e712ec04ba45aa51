Integration notes
=================

``tc_top`` is delivered as one hard block with two asynchronous clock
inputs, ``core_clk`` at 80 MHz and ``hclk`` at 40 MHz. The input lanes, fast
control and output lanes run on ``core_clk``, the AHB-Lite slave runs on
``hclk``, and nine scan chains cover both clocks. The ports and registers
are specified in :doc:`interface` and the design in :doc:`specification`.

Outline and pins
----------------

The block is 2,455.02 x 1,746.24 um (4.287 mm²) with its origin at the
lower left corner. Every signal pin is on met3 on the west and east edges
and on met2 on the south edge, at a spacing of at least two tracks. The
north edge has no pin.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Edge
     - Ports
     - Place (um from the lower left corner)
   * - west
     - ``core_clk``, ``core_rst_n``
     - y 1 to 12, at the southwest corner
   * - west
     - ``in_lane[383:288]``, then ``in_lane[95:0]``
     - y 14 to 682.72, beside the south-west slice
   * - west
     - ``fast_bcr``
     - y 682.72 to 1,063.52, at the band
   * - west
     - ``in_lane[191:96]``, then ``in_lane[287:192]``
     - y 1,063.52 to 1,732.24, beside the north-west slice
   * - east
     - ``out_lane[63:0]``
     - y 4 to 243.65, beside the southern SRAM pair
   * - east
     - ``out_lane[127:64]``
     - y 1,506.35 to 1,742.24, beside the northern SRAM pair
   * - south
     - ``hclk``, ``hresetn`` and the other AHB ports
     - x 1,344.92 to 1,894.97
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - x 1,894.97 to 2,445.02

Routing and keep-outs
---------------------

The slices route on met1 to met4 and the top adds met5, which carries the
power straps over the whole die and the H-tree's arms over the slices. The
block uses every layer of the stack over its whole area, so no chip wire
may cross it, and the chip's wires reach the pins from outside the die
edge. The block needs no halo of its own: every cell, tap and strap lies
inside the die.

Metal density
-------------

The GDS of both levels holds no metal fill, which is left to the chip's
fill step together with the PDK's density rules, since those rules judge
the whole chip. Sign-off does not check density. ``make metal-density``
measures the drawn metal of each layer, pins included, over each GDS's
bounding box and fails above 60% on li1 and met1 to met4 and 76% on met5,
the densities that the PDK's rules allow over a chip (seen failing in
``make metal-density-bad`` on the slice with a met2 sheet over it). On
release 2.2's GDS (slice-17, top-45):

.. list-table::
   :header-rows: 1

   * - Layer
     - ``tc_slice``
     - ``tc_top``
   * - li1
     - 29.0%
     - 21.3%
   * - met1
     - 30.6%
     - 26.3%
   * - met2
     - 11.7%
     - 11.1%
   * - met3
     - 12.1%
     - 10.7%
   * - met4
     - 19.5%
     - 16.5%
   * - met5
     - none
     - 22.7%

No density was measured in smaller windows.

Power
-----

The supplies are ``VDD`` and ``VSS``. Each has met5 straps 3.2 um wide at a
pitch of 41.19 um, running the whole width of the die, and the chip must
feed each strap at both ends, on the west and east edges (84 points a net,
listed in ``power_sources.toml`` of the top's layout build). Static IR drop
is shared out between the levels: 2% of the supply for the top and 1% for
the slice, inside the specification's 3% a rail. At the workload's power,
with each SRAM taken as 5 mW, the measured drops are 0.18% at the top
(3.18 mV) and 0.008% inside the slice (runs top-45 and slice-17, release
2.2). The block takes 84.65 mW at the typical corner on the workload
(top-45). In release 2.0 (top-40) the spare cells themselves took 0.11 mW
at the top and 0.035 mW in each slice; their flops stand behind their
groups' gates and do not toggle.

Clock
-----

``core_clk`` enters at the southwest corner and is taken as driven by a
``sky130_fd_sc_hd__clkbuf_8``. The block's own tree brings it to every flop
and macro clock pin within 5.358 ns at ss_100C_1v60 with the late derate,
and the core flops lie within 0.439 ns of each other. The four taps of the
H-tree, one at each slice's clock pin, arrive within 0.032 ns of each other
(``make clock-targets``, top-45; 5.519, 0.503 and 0.015 ns in release 2.0).
The tap positions and arrivals, and the scripts that build and balance the
tree, are part of the hand-off. ``hclk`` enters on the south edge and
reaches its flops at a mean of 0.90 ns at ss_100C_1v60 (sign-off's clock
figures, top-45).

Hand-off views
--------------

``make handoff`` writes the views of each level into ``build/handoff/`` and
lists them with their sizes and MD5 sums in ``manifest.txt``:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Content
   * - GDS
     - the final layout. The top's holds the slice's layout and the SRAMs'.
   * - LEF
     - the abstract, with pins, obstructions and supply pins on their layers
   * - Liberty
     - one file a corner (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95), each
       written from the views SDC with that corner alone loaded, with the
       insertion of the block's own tree. Each of the top's models is timed
       with that corner's SRAM view.
   * - netlist
     - the final gate netlist, without and with supply pins
   * - SPEF
     - the sign-off extraction, one file a corner
   * - SDC
     - plain constraints, one file a mode and corner with the corner in its
       name: ``LEVEL.func.CORNER.sdc`` and ``LEVEL.shift.CORNER.sdc`` (the
       modes that sign-off times), ``LEVEL.views.CORNER.sdc`` (the views
       SDC) and, at the top, ``tc_top.flow.CORNER.sdc`` (the layout's SDC),
       for the three corners; each sources nothing (see Hand-off SDC)
   * - SRAM (top)
     - the SRAM's views of the three corners and its LEF, the run-time
       copies that sign-off and every timing script of the project read
       (see SRAM timing view)
   * - clock
     - the clock view of the top: the H-tree and balance scripts with every
       script that they source, the placed top as DEF, a run script and the
       tap report of the routed tree

Hand-off SDC
------------

The source constraints under ``constraints/`` count port budgets from the
clock's mean arrival at the registers with ``at_mean_arrival``, a
procedure of the sign-off installation (``/opt/signoff/sdc.tcl``) that
picks a register near that mean in the session that reads them. The
register differs by corner, so the hand-off carries one plain file a
level, mode and corner instead of the source files. Each is written by
sign-off's timer in a session with that corner alone, on the sign-off
database, views and parasitics, with the source constraints loaded as
sign-off loads them, and holds every reference pin and value resolved for
that corner; at the top in mode ``func`` the core ports count from
``u_stream.u_packer.pack_sum[159]``'s clock pin at ss_100C_1v60,
``u_stream.u_merge.sorted_sum[163]``'s at ff_n40C_1v95 and
``u_stream.u_packer.build_slot[56]``'s at tt_025C_1v80. Use each file only
at its own corner: the slow corner's file timed at the fast corner moves the
port groups by up to 8 ps and reads the block's worst hold 2.5 ps too
kindly (``runs/handoff_sdc.rst``). The SRAM's extra derate is set on the four
macro instances (``get_cells``), so that it holds with a characterized view
of the macro whose library has another name. Units are those of the kit's
Liberty (ns, pF, kohm).

Time with on-chip variation and with recovery, removal and gated-clock
checks on, as sign-off does. ``make handoff-sdc-check`` times each routed
level at each corner in both modes from a copy of the hand-off alone, with
the sign-off installation hidden, and requires every port group, the
SRAMs' paths and the numbers of timed, excepted and unconstrained
endpoints to agree with the source constraints within 1 ps; on release 2.1
every figure agreed exactly. It was seen failing on a file that still
sources the installation, on a file of another corner and on a file whose
SRAM derate stands on the library cell.

Views SDC
---------

The timing views of each level are written from its views SDC
(``tc_slice.views.sdc``, ``tc_top.views.sdc``). Each holds the functional
mode's clocks, uncertainties and case analysis and sources the level's port
budgets, but has no ``set_driving_cell`` and no ``set_load``. The drivers and
loads of sign-off stand in ``tc_top.drivers.sdc`` and
``tc_slice.drivers.sdc``, which only the ``func``, ``shift`` and layout
constraints source. A driving cell in the views SDC would be taken from the
slow library and counted into every arc of every corner's model.

The slice's routed views are timed on the slice sign-off run's extraction,
the SPEF that the hand-off and flat timing read, one corner a session. The
layout tool's own extraction loads the slice's clock tree differently and
made the lane hold arcs up to 46 ps short at ss, so the slice is signed off
before its views are written and the top is laid out. Each corner's view
is written in a layout run of its own, because with several corners loaded
the fast view would take the slow corner's delays and hide hold misses at
the top. In slice-17's views the first ``rank_*`` clock-to-output entry
reads 1.447 ns at ff_n40C_1v95 and 4.388 ns at ss_100C_1v60.

The top's models leave the clock uncertainty to the chip. Their setup and
hold arcs include the block's 5% derate, and their delay arcs (clock to
output) are written without it, so the chip's own derate applies to them.
``make model-check`` compares the models with flat timing of the routed
design at ss_100C_1v60 and ff_n40C_1v95, at zero input slew and no load
beyond the pin's own, and fails where a port group's worst bit differs by
more than 50 ps. On release 2.2 (top-45) every group of the top's own
ports agrees within 8 ps, and ``in_lane``, which reaches into the slices
through the slice's view, within 1 ps at both corners, since the slice's
views are timed on the slice sign-off run's extraction. On release 1.2
(eco-3) the model's worst ``in_lane`` hold requirement was 49.6 ps smaller
than in flat timing at ss_100C_1v60, inside the bound by 0.4 ps, and on
release 1.0 53 ps, where the check failed (``runs/handoff_1_1.rst``).

Clock view
----------

The clock view rebuilds the top's clock tree from the placed top as the
flow's tree step does, and writes the tap report. Besides the clock
scripts and the placed top (``5_place.def``) it holds the flow's run-time
copies of the SRAM's LEF and typical Liberty, with which the layout was
made, because the tree builder's trial repair sees the address pins'
transition limit that the copies leave out. It reads the layout's plain
SDC of the slow corner, at which the tree is built
(``tc_top/sdc/tc_top.flow.ss_100C_1v60.sdc``), and nothing else but the
hand-off, the PDK and the platform. Run it
from any folder with the layout tool of ``tools/README.rst``, since the
balance uses a command of that tool's own:

.. code-block:: sh

   PDK_ROOT=/opt/pdk PLATFORM_DIR=$FLOW_HOME/platforms/sky130hd \
   RESULTS_DIR=. REPORTS_DIR=reports THREADS=4 \
   <layout tool> -threads 4 -exit HANDOFF/tc_top/clock/clock_run.tcl

``HANDOFF`` is the hand-off's folder, which must keep its ``tc_slice`` and
``tc_top`` folders side by side. The run writes ``reports/clock_taps.txt``
and the rebuilt top as ``6_clock.def``.

``make handoff-clock-check`` copies the hand-off into an empty folder, runs
the clock view there with the sign-off installation hidden, and compares
its report with the routed tree's and
with the tree step's database, reported again with the same estimates. It
fails if a report cannot be read or a tap is lost or moved. On the builds
of both releases the taps' positions and the hand-built trunk, H and branch
matched. The top's own tree did not, because the tree builder's
timing-driven choices depend on what a DEF does not keep of the database
(the order of the cells and their locked status). On release 1.1 the run
put one delay cell ahead of the H's centre where the tree step put two, and
its taps are 158 ps earlier on the same estimates (``runs/handoff_1_1.rst``).
From the flow's database the same run repeated the tree step exactly on
release 1.0. The tap report in the hand-off is that
of the routed tree, on extracted parasitics.

Engineering changes
-------------------

From release 1.1 both levels carry spare cells in their base layers, so
that a change after hand-off can be made in metal only. Each spare group
holds a ``conb_1`` tie, two each of ``nand2_2``, ``nor2_2`` and ``inv_2``,
one each of ``mux2_2``, ``xor2_1``, ``a21oi_2``, ``buf_4`` and
``clkbuf_4``, two ``sdfrtp_2`` flops and one ``sdlclkp_2`` clock gate. The
logic cells have their inputs tied low and open outputs. From release 2.0
the two flops take their clock from the group's own clock gate, whose GATE
and SCE are tied to the tie cell's low output, so the flops never toggle
and the clock tree sees one sink a group. The gate's clock pin is a sink of
the tree, which balances it to the delay behind it, so that an enabled
flop is clocked close to the registers around the group. The flops' data,
scan and enable inputs are low, their resets high, and they are on no scan
chain. Every spare cell is dont_touch and fixed once placed.

The constraints time the spare gates' GATE pins as unknown
(``set_logic_dc`` in ``tc_top.spares.sdc`` and ``tc_slice.spares.sdc``),
so that the spare flops stay clocked in every analysis. A timing tool that
propagates the tie's constant would see them as unclocked.

.. list-table::
   :header-rows: 1
   :widths: 24 14 62

   * - Where
     - Groups
     - Place
   * - each slice
     - 16
     - a 4 x 4 grid over the core, about 156 um apart, the centre left to
       the clock root
   * - band
     - 17
     - corners and centres of a 5 x 1 grid over the merge
   * - top region
     - 25
     - corners and centres of a 3 x 3 grid over the packer and registers
   * - read strips
     - 8
     - four along each strip, beside the read capture registers

Every logic cell lies within about 160 um of routed wire from a group. The
channels and lane strips hold repeaters only and have no groups. The
instance names start with ``spare_``, and the hand-off's ``spares.txt`` of
each level lists every spare cell with its place.

A group's flops are enabled by moving its gate's GATE pin from the tie's
low output (net ``spare_..._low``) to its high output (``spare_..._high``)
in the same group. That changes no clock-tree cell, place or sink. ``make
spare-timing`` shows, with every group enabled in this way, that a direct
link from the nearest register's Q to a spare flop's SCD and from a spare
flop's Q to that register's SCD meets hold at ff and ss in both modes, so
a spare flop can join a scan chain beside its nearest register without a
delay cell.

A metal-only change is made on the routed database of the release:

#. The change of RTL is a patch in ``eco/``, which the build applies to a
   copy, so that ``rtl/`` and the flow stay at the release and ``make``
   rebuilds its databases exactly. A change of function sets its layout
   revision (ID bits 7:0) in the patched design's bench settings in
   ``designs/`` instead of patching the testbench. The bench, coverage and
   mutants run on the patched copy, and its synthesis is the reference of
   the equivalence check.
#. The new logic is mapped by hand onto spares near the logic it joins, in
   a change script that lists every pin with the net it joins and the scan
   chain place of each new flop (release 1.2's
   ``flow/eco/release_1_2.tcl`` at tag ``v1.2.1``, and
   ``flow/eco/examples/shadow_flop.tcl`` on release 2.0's layout, are
   examples). A long new net is driven by a group's ``buf_4``.
#. ``make eco-top ECO_CHANGES=SCRIPT`` reconnects the pins on the top's
   routed database and stops if a cell moved or changed or if a changed
   net had wiring on met5. The changed nets lose their wires and are routed
   on met1 to met4 in a session of their own from the DEF, in which every
   other net, clock nets included, is held as special wiring, so that no
   other wire moves. Their wiring is spliced into the patched DEF, and the
   antenna check runs before the patched database, DEF, netlists, scan
   listing and spare list are written (``build/tc_top_eco``).
#. The change gets a sign-off configuration of its own, as release 1.2's
   ``signoff/tc_top_eco.toml`` at ``v1.2.1``: the same limits, a
   ``[frozen]`` table that holds the patched top to the release's DEF (the
   same cells in the same places, fill included, the same ports, pins,
   outline and clock tree, and li1, met5 and via4 unchanged) and its own
   targets. ``make eco-masks`` compares every layer of the two GDS files,
   and only mcon, met1 to met4 and via to via3 may differ.
#. Before the patch stage the rebuilt base is held to the release's MD5
   sums, and once the change is released the patched top's DEF gets a sum
   of its own, as ``make signoff`` did at ``v1.2.1``.

``make eco-example`` runs these steps on release 2.0's routed top with
the example script, which enables group ``spare_region_g01`` and makes one
of its flops a shadow copy of its nearest register on scan chain 6, and
then sign-off's layout and timing checks on the patched top, flat timing
and the worst setup and hold path through each reconnected pin (``make
eco-paths``, seen failing with the group's gate on the clock root). The
record is eco-5 in the run records.

Releases 1.1 and 1.2 are rebuilt from tag ``v1.2.1``, whose ``make
signoff`` rebuilds release 1.1's layout and applies release 1.2's patch.
Release 2.0 has release 1.2's function in ``rtl/`` and an all-layer layout
of its own, with all 750 spare cells of the top and 240 of each slice free.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 26 30 28

   * - Reset
     - Assertion
     - Release
     - Minimum length
   * - ``core_rst_n``
     - asynchronous, active low
     - at any time, synchronized inside the block
     - 8 ``hclk`` cycles (200 ns in function)
   * - ``hresetn``
     - asynchronous, active low
     - on an ``hclk`` edge, within the AHB input budget
     - 8 ``hclk`` cycles (200 ns in function)

Both clocks must run while either reset is asserted. The minimum length
covers two synchronizer stages of the slower clock, the registered reset
tree and the bridge handshake, and it is counted in clock cycles.

At power-up the chip brings the block up in this order:

#. Assert ``core_rst_n`` and ``hresetn`` together, with both clocks running,
   for at least the minimum length.
#. Release the two resets, in either order.
#. Read ID until it answers OKAY. The core leaves reset at the third
   ``core_clk`` edge after ``core_rst_n`` rises, and the slave refuses
   transfers with ERROR until the bridge has seen the core ready.
#. Write the GAIN, THRESHOLD and CONTROL registers. Back to back, a write
   takes 10 ``hclk`` cycles (250 ns), so the 96 cell registers and CONTROL
   take about 24 µs.
#. Send ``fast_bcr`` in the first cycle of crossing 0. It sets the crossing
   phase, and STATUS bit 0 reads 1 from then on.
#. The output lanes carry the idle word until the phase is set and the
   buffer has filled, which STATUS bit 2 shows.

Either reset can later be asserted alone. What each does to the block is
given in the specification (Clocks, resets and modes), and the outcome of
transfers around each reset in the interface (Requests that meet).

With ``test_mode`` at 1 the reset registers are bypassed, so ``core_rst_n``
drives the core's flops and ``hresetn`` the core half of the bridge
directly. Both resets must therefore be held high during shift, as the scan
flush (``make scan-flush-top``) holds them.

``test_mode`` is static. Change it only where each of its three
multiplexers has equal inputs, so that the change launches nothing:
``core_rst_n`` against the core reset tree's registered root, ``core_rst_n``
against the AHB half's synchronized copy of the core half's armed flag, and
``hresetn`` against its synchronized copy in ``core_clk``. All three agree
with both resets asserted, and again once both resets have been released
and the bridge has armed, which a first register access that completes
shows. The layout does not time paths that start at ``test_mode``, and
sign-off holds it constant in each mode. The bench's runs carry a checker
on each multiplexer that fails a run breaking this rule
(``tests/checks/``).

In test mode ``core_rst_n`` reaches every core register within 12.5 ns at
ss, which only flat timing judges across both levels: the slice's timing
view counts its ``rst_n`` pin from the slice's own clock, so a bound that
ignores clock latency reads the slice's insertion too well. The top's
layout holds its own share to 9.2 ns for that reason.

Scan chains
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 22 12 26 28

   * - Chain
     - Ports
     - Clock
     - Passes through
     - Flops
   * - 0 to 7
     - ``scan_in[k]``, ``scan_out[k]``
     - ``core_clk``
     - chain ``k mod 2`` of slice ``k / 2`` (``u_slice0`` to ``u_slice3``)
     - 2,423 on chains 1 to 7 and 2,422 on chain 0 (859 or 858 of the
       top's, 1,564 of the slice's), in release 2.2's layout
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``hclk``
     - no slice
     - 71 (45 in the AHB slave, 26 in the bridge's AHB half)

The chains are stitched by location after the first global placement. The
top's flops of a core chain can stand ahead of its slice, behind it or on
both sides, and the stitched order is written to ``scan_order.txt`` in the
top's layout reports. No chain hands a synchronizer's first stage to a port
or to a slice. The SRAM macros are not on any chain. In release 1.2 the
``orbit_error`` flop, a spare flop, was joined to chain 6 in metal between
``u_fast_control.phase_set`` and ``u_fast_control.bcr``, and the patched
top's ``scan_order.txt`` lists it there.

Shift mode needs ``scan_en`` and ``test_mode`` at 1 and both clock pins at
20 MHz (50 ns). ``scan_en`` selects the scan input of every flop and drives
the scan enable of every clock gate (``sky130_fd_sc_hd__sdlclkp``), so all
gated clocks run. ``constraints/tc_top.shift.sdc`` sets both clocks to 50 ns,
holds ``scan_en`` and ``test_mode`` at 1 by case analysis, and takes the
same port budgets as function. The functional constraints hold both
controls at 0. No capture mode is constrained on its own. At 50 ns a bit,
one load of the longest chain (2,423 flops) takes 121.2 µs.

Port budgets
------------

Every budget counts from the mean arrival of its clock at the block's
registers, so the chip's clock distribution up to the block's clock pins is
outside it. Each input is timed as driven by ``sky130_fd_sc_hd__buf_4``
(``sky130_fd_sc_hd__clkbuf_8`` for the clocks), each output drives 20 fF,
and the transition limit is 1.5 ns. The same budgets hold in both modes,
and sign-off checks each port against them in each mode. The last two
columns give what is left inside the block for setup, after the budget and
the 0.4 ns setup uncertainty. Cell and wire delays carry a 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 34 12 18 18 18

   * - Ports
     - Clock
     - Budget max / min (ns)
     - Left in function (ns)
     - Left in shift (ns)
   * - ``in_lane``, ``fast_bcr``
     - ``core_clk``
     - input 5.0 / 0.0
     - 7.1
     - 44.6
   * - ``out_lane``
     - ``core_clk``
     - output 5.6 / 0.0
     - 6.5
     - 44.0
   * - ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
       ``hburst``, ``hprot``, ``hwdata``, ``hready``
     - ``hclk``
     - input 12.5 / 0.0
     - 12.1
     - 37.1
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - ``hclk``
     - output 12.5 / 0.0
     - 12.1
     - 37.1
   * - ``scan_in[7:0]``
     - ``core_clk``
     - input 5.0 / 0.0
     - 7.1
     - 44.6
   * - ``scan_en``, ``test_mode``
     - ``core_clk``
     - input 5.0 / 0.0
     - static, see below
     - 44.6
   * - ``scan_in[8]``
     - ``hclk``
     - input 5.0 / 0.0
     - 19.6
     - 44.6
   * - ``scan_out[7:0]``
     - ``core_clk``
     - output 5.6 / 0.0
     - 6.5
     - 44.0
   * - ``scan_out[8]``
     - ``hclk``
     - output 5.6 / 0.0
     - 19.0
     - 44.0

``core_rst_n`` is asynchronous and reaches only synchronizer clears and, in
test mode, the reset multiplexers, so it has a 12.5 ns bound from the port
and no hold check. ``hresetn`` is an AHB input like the others, and its path
to the core half's synchronizer, which samples it as data, is bounded to
one ``hclk`` period (25 ns). The bridge's paths between the clocks are bounded to one
core period (12.5 ns) inside the block and ask nothing of the chip.

``scan_en`` drives registers of both clocks. It is static in function and
changes only between shift and capture, with both clocks at the shift rate
(20 MHz), so its budget holds at the shift period: ``make
scan-enable-timing`` times every path from ``scan_en``, flat across both
levels on the sign-off extraction, with the budget above for ``core_clk``
registers and the same 5.0 ns for ``hclk`` registers, as ``scan_in[8]``
has. It reaches 19,862 endpoints (scan flops and clock gates; 72 of them on
``hclk``), with +36.163 ns of setup at ss and +0.285 ns of hold at ff
(release 2.2's layout, top-45). Sign-off holds ``scan_en`` constant in each mode
and does not time it.

At the functional period ``scan_en`` does not meet its budget: 7,477
endpoints miss setup by up to 1.337 ns at ss, the worst inside a slice
(``make scan-enable-timing-func``, top-45), because the top's layout does
not see the slices' share. The
slices' timing views hold ``scan_en`` constant, so the top buffers its
branches to the slices for slew alone, and they take about 5 ns against the
3.1 ns that the slices' port budget leaves them. ``scan_en`` must therefore
not change between capture pulses at the functional rate; a test that
captures at speed switches ``scan_en`` with the clocks at the shift rate.
The top's layout times ``scan_en`` into its own registers against the mean
arrival of their clock, so that it gets its buffer tree. Counted from
``core_clk`` alone, the crossing bound would take the core tree's latency,
which the port's delay carries, off the ``hclk`` registers' share.

Flat timing across both levels, on the sign-off parasitics of both, meets
every budget in both modes: the worst setup slack is +0.139 ns at
ss_100C_1v60, into the top's merge, and the worst hold slack +0.103 ns at
ff_n40C_1v95, between two of the merge's event registers (run top-45,
release 2.2).

AHB slave
---------

The slave answers in a 4 KB window (``haddr[11:0]``), and the chip's address
decoder drives ``hsel``. ``hready`` must be the bus's combined ready, and
``hreadyout`` goes to the bus's ready multiplexer. ``hburst`` and ``hprot``
are not used and can be tied. Every register access crosses into the core
through the bridge and holds the bus for several wait states, so the slave
suits configuration and status, not bulk data. A write has reached its
register by the time its OKAY response ends.

The register map, the wait states and the responses to unsupported
transfers are given in the interface (AHB-Lite slave, Register map).

SRAM timing view
----------------

The buffer's four ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros have a
typical Liberty view (tt_025C_1v80) only. ``flow/common/sram_views.py``
derives a view for ss_100C_1v60 and one for ff_n40C_1v95 from it, by
ratios measured on the kit's Liberty of the cells that drive and capture
the macros' pins in the routed top (the scan flop ``sdfrtp_1``, the buffers
and inverters on the address, data and clock pins, and the cells on the
read data), at the table entry nearest the macro pins' own slew (0.005 ns)
and load (0.00689 pF), rise and fall:

- ss_100C_1v60: delay and transition x2.022 (read data 0.685 to 0.979 ns
  from the falling clock edge), setup x2.275 (0.234 ns), pulse width and
  minimum period x2.213 (1.982 and 3.964 ns); hold as typical (-0.056 ns);
- ff_n40C_1v95: delay and transition x0.642 (0.218 to 0.311 ns), hold
  x0.553 (-0.031 ns, harder than typical); setup, pulse width and period as
  typical.

Each view's library is named for its corner, and sign-off
(``signoff/tc_top.toml`` names each view by its corner), flat timing, the
spare, clock, scan-enable and SRAM path checks, the top's timing models and
their comparison all read the same three files; a timing script given a
view whose library is not named for its corner fails. Sign-off keeps the
macros' extra derate of 10% either way, twice the cells' 5%, for the spread
between the kit's cells and the macros' own circuits. The hand-off carries
the three views (``tc_top/sram/``). The views limit no pin's transition:
the typical view's 0.04 ns limit on the address and mask pins, which no
cell of the library can drive, is left out of the copies, and those pins
are held to the block's 1.5 ns limit instead.

The layout was made with the typical view (release 2.0) and is judged with
the corner views; it passed at every corner, so it was kept. At ss the
SRAMs' worst paths keep +3.361 ns on the read capture, +8.383 ns on port 0
and +6.985 ns on port 1, +4.145 ns of pulse width and +8.536 ns of period;
at ff their worst hold is +0.212 ns on port 0 and +0.361 ns on port 1
(``runs/sram_views.rst``).

The following figures rest on the derived views and are estimates:

- setup and hold at the slow and fast corners on paths into the macros
  (write data, write address and controls on port 0, and the read address
  on port 1)
- setup and hold at those corners from the read data of port 1 to the
  capture flops beside the macros, which get about half a cycle because
  read data comes after the falling edge
- the macros' own setup, hold, pulse-width and period checks at their pins
- the top's timing models at the slow and fast corners, where a path
  crosses a macro

Re-time the block with characterized views of the macro where you have
them; the hand-off's SDC sets the macros' derate on their instances, so it
holds with a view of another library name. The block's power figure takes
each macro at 5 mW, a value given to sign-off and not taken from a view,
and power and IR drop use the typical view.

Open items
----------

Nothing is open against the specification's targets. The SRAM's corner
views are derived from its typical view, so every figure on paths through
the macros is an estimate, as listed above. The clock view rebuilds the top's own tree
differently from the flow, as described under Clock view. ``scan_en`` may change
only with both clocks at the shift rate (Port budgets), ``test_mode`` only
where its multiplexers agree (Scan chains), and metal fill is left to the
chip (Metal density).
