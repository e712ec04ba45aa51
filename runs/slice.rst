Slice placement
===============

slice-1 and slice-2 ran the slice from synthesis through timing-driven global
placement, scan stitching, port buffering, design repair and detailed
placement (``make place-slice``, 4 threads). The floorplan is 1,354 sites by
229 rows, 622.84 x 622.88 um of core, sized from the first synthesis
(167,748 um² for 15,768 cells), 6.3 um² a flop for the scan twins and about
6,000 um² of taps, at 50% utilization.

slice-1 met timing with +0.581 ns. The closest paths all end in the
calibrator's second multiply stage, for example::

    g_cell[6].u_calibrator.low_product[7] -> energy[18]    +0.581 ns

slice-2 followed the change of the aligner's search rule, which adds a primed
flag and the restart of the slip on a broken run in each aligner. The count
rose to 16,152 cells and the slack fell to +0.228 ns, still positive. The
placed netlist was proved equal to the RTL in both runs (scan enable held
at 0, scan outputs left out), and the slice's early sign-off passed its SDC,
constraint, exception and tap checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-1
     - slice-2
   * - cells
     - 15,768
     - 16,152
   * - utilization after placement
     - 52.6%
     - 53.3%
   * - setup WNS
     - +0.581 ns
     - +0.228 ns
   * - hold WNS, ideal clock
     - +0.45 ns
     - +0.572 ns

slice-3 took the placed slice-2 through the clock tree from the centre tap
(skew bounded at 0.2 ns), the SDC read again after the tree, setup and hold
repair with 0.1 ns of hold margin, global route with adjustments of 0.6,
0.45, 0.2 and 0.15 on met1 to met4, antenna repair and detailed route
(``make route-slice``, run once by hand with 6 threads, outside CI). The
router ended with 0 violations after six iterations (1,053, 422, 130, 39, 11,
0). Setup WNS was +0.276 ns and hold +0.080 ns at ss_100C_1v60 on the
global-route parasitic estimate. The router's antenna check after detailed
routing still reports 125 violations, which are open. Not run: extraction,
the fast corner, the shift mode, GDS and sign-off on the routed slice.

slice-4
-------

slice-4 is the slice taken from synthesis to a filled, routed database and
GDS in saved stages (``make gds-slice views-slice``), with the slow and fast
corners loaded in every stage from the clock tree on, so that repair sees
hold at ff_n40C_1v95. The router's parasitic estimate put the clock 0.4 ns
later at the fast corner than extraction, which hid 0.04 ns hold misses at
``cfg_rdata`` in slice-3's method. The flow now reads the extracted SPEF
back for both corners, and an ECO stage (``flow/slice/eco.tcl``) repairs
hold on it when the worst hold slack is under 0.05 ns. In slice-4 it found
+0.119 ns and changed nothing.

Two pin changes came from the top. The configuration bus moved from the east
edge to the middle of the north edge, since four copies of it overflowed the
plain channel by 1,357 tracks (top-4). The clock pin grew to 1.6 x 3.2 um,
and the abstract's met4 obstruction is opened 1.0 um around it, so that the
top can drop onto it from met5.

``signoff run signoff/tc_slice.toml``, whole, gave SIGNOFF PASS (27 checks
passed, the rest not applicable)::

    PASS  slack        43 of 43 items passed
    PASS  drc          4 of 4 items passed
    PASS  lvs          10 of 10 items passed
    SIGNOFF PASS tc_slice: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-3
     - slice-4
   * - placed setup WNS, ss
     - +0.228 ns
     - +0.351 ns
   * - setup slack, sign-off, ss
     - not run
     - +0.503 ns
   * - hold slack, sign-off, ff
     - not run
     - +0.166 ns
   * - router violations
     - 0
     - 0
   * - antenna violations
     - 125
     - 0
   * - utilization, cells over core
     - 53.3%
     - 54.7%
   * - clock latency, skew (sign-off)
     - not run
     - 2.39 ns, 0.156 ns
   * - power, typical corner
     - not run
     - 5.41 mW
   * - static IR drop
     - not run
     - 0.005%, fed at its met4 pins

The utilization is above the 50% target but inside the 5% that the
floorplan allows. The static drop is measured from the slice's own pins, so
it leaves out the top's grid, which the top's run measures.

slice-5 and slice-6
-------------------

The slice's layout is that of slice-4. Its extraction now follows the PDK's
rules by corner (maximum, nominal, minimum) with the cut resistances of the
PDK's nominal technology LEF, in the ECO and final steps and in the timing
views, which sign-off's extraction also uses. The views' insertion at the
slow corner moved from 2.024 to 2.223 ns to 2.101 to 2.300 ns, which the
top's clock balance reads. The bench gained the ``test_mode`` and
``relock`` runs in the slots of ``slips_c`` and ``lock``.

slice-5 is the sign-off of that slice in the working build, which top-15
took as its level, and slice-6 that of the clean checkout's ``make
signoff``. Both gave SIGNOFF PASS with 28 checks and the figures of
slice-4: setup +0.561 ns, hold +0.155 ns, 5.39 mW, IR drop 0.004%, clock
latency 2.19 ns, skew 0.182 ns, clock slew 106 ps. One of the slice's 20
control mutants survives (``u_config.read_strobe`` stuck at 1), which no
port of the top can show (``tb/mutants.rst``).

slice-7, spare groups
---------------------

The placement step now inserts 16 spare groups on a 4 x 4 grid over the
core after the scan chains are stitched, and legalizes them with the rest
(``flow/common/spares.tcl``). Nothing else changed. The synthesized netlist
and its placement density stay as in slice-6 (49.95%), and the routed
utilization rises from 54.4% to 55.2%.

.. code-block:: text

   spares: 16 groups, 240 cells, largest reach 162.1 um from input955
   placed: wns 0.333 ns, tns 0.000 ns          (slice-6: 0.350)
   final: setup 0.200 hold 0.119               (slice-6: 0.260, 0.095)

Sign-off of the working build passed every check but the record, which
failed on the power only: 5.78 mW against the 5.39 mW recorded from slice-6.
The spares' 32 flops and 16 clock gates are clock sinks, and the clock
power rose from 2.25 to 2.49 mW and the register power from 2.44 to
2.56 mW. The record was written again from this run (``signoff run
--record`` on the placement, routing, power, slack and exceptions checks).

.. list-table::
   :header-rows: 1

   * - Figure
     - slice-6
     - slice-7
   * - placed cells
     - 17,844
     - 18,277
   * - cell area (um²)
     - 204,496
     - 207,714
   * - routed utilization
     - 54.4%
     - 55.2%
   * - setup slack, sign-off (ns)
     - +0.561
     - +0.452
   * - hold slack, sign-off (ns)
     - +0.155
     - +0.169
   * - power, typical corner (mW)
     - 5.39
     - 5.78
   * - IR drop
     - 0.004%
     - 0.005%

The equivalence of the placed netlist with the RTL still holds with the
spares in (EQUIVALENT, 5,197 candidate instances dropped as unobservable).
The scan flush and the floorplan check had counted every scan flop off a
chain as a fault, so both now hold the spares to standing off every chain
with their scan enable tied low; CI sees the check fail on a copy whose
spare flop has its scan enable cut.

slice-8
-------

slice-8 is the slice of the closing run of release 1.1, ``make signoff``
from a clean clone of commit 140ee21 at 8 threads. It gave SIGNOFF PASS with
28 checks and every figure of slice-7, the record included
(``excerpts/signoff_tc_slice.txt``, ``excerpts/spares_tc_slice.txt``).

slice-9
-------

slice-9 is the slice of the closing run of release 1.2, ``make signoff``
from a clean clone of commit 864cd8f at 8 threads. The slice does not
change in release 1.2: its views equal release 1.1's sums, and it gave
SIGNOFF PASS with 28 checks and every figure of slice-8, the record
included (``excerpts/signoff_tc_slice.txt``).
