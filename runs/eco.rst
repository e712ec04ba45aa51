Release 1.2, the metal-only change
==================================

Release 1.2 adds STATUS bit 3 ``orbit_error`` and the layout revision in
ID (``eco/release_1_2.patch``) to release 1.1's routed top, on its spare
cells. The base is release 1.1 rebuilt by ``make``: its top DEF and slice
views equal the sums of ``runs/release_1_1.md5``, which come from the clean
rebuild of commit 140ee21 that gave top-18. The patch stage is ``make
eco-top`` (``flow/eco/``), and ``signoff/tc_top_eco.toml`` signs off its
result.

Mapping
-------

The netlist already holds most of what the change needs, so the new logic
joins existing nets. The set term takes ``fast_bcr_q``, a copy of
``bx_phase`` (``net4258``) and the crossing counter's zero decode
(``_30802_``, the NOR of the twelve counter bits), all beside fast control.
The clear takes ``access_start`` as its inverse (``_02510_``), the copies of
``access_write``, ``access_wdata[3]`` and ``access_address[0]`` that reach
the core registers (``net3709``, ``net3701``, ``net3680``) and the decode of
address bits 9 to 1 (``_02778_``). The read data takes the read source's
decodes (``_02731_`` for STATUS, ``_02723_`` for COUNT, ``_02730_`` for
SLICE, ``_02744_`` for neither CONTROL nor STATUS) and the old bit 0 and
bit 3 (``_02734_``, ``_02739_``), which no other read source drives to 1
while ID or STATUS is read. Every tapped net had its wiring on met4 or
below. The nets that this mapping could not use were ``_06623_``
(``fast_bcr_q`` inverted, which runs on met5) and ``_30818_`` (the clear of
``bcr_error``, which already holds ``access_wdata[1]``).

.. list-table::
   :header-rows: 1
   :widths: 30 12 20 38

   * - Spare
     - Cell
     - Place (um)
     - Pins and nets
   * - ``spare_region_g03_nand2_2_0``
     - nand2_2
     - 1866.22, 595.68
     - A ``u_fast_control.fast_bcr_q``, B ``net4258``, Y
       ``eco_bcr_first_n``
   * - ``spare_region_g03_nor2_2_0``
     - nor2_2
     - 1870.82, 598.40
     - A ``eco_bcr_first_n``, B ``_30802_``, Y ``eco_orbit_set_near``
   * - ``spare_region_g03_buf_4``
     - buf_4
     - 1889.68, 601.12
     - A ``eco_orbit_set_near``, X ``eco_orbit_set``
   * - ``spare_region_g00_nor2_2_0``
     - nor2_2
     - 1337.22, 462.40
     - A ``net3680``, B ``_02510_``, Y ``eco_status_access``
   * - ``spare_region_g00_nand2_2_0``
     - nand2_2
     - 1339.06, 459.68
     - A ``net3709``, B ``net3701``, Y ``eco_write_bit3_n``
   * - ``spare_region_g00_nand2_2_1``
     - nand2_2
     - 1337.22, 456.96
     - A ``eco_status_access``, B ``_02778_``, Y ``eco_status_start_n``
   * - ``spare_region_g01_nor2_2_0``
     - nor2_2
     - 1509.26, 598.40
     - A ``eco_write_bit3_n``, B ``eco_status_start_n``, Y
       ``eco_orbit_clear``
   * - ``spare_region_g01_inv_2_0``
     - inv_2
     - 1513.86, 598.40
     - A ``eco_orbit_clear``, Y ``eco_orbit_clear_n``
   * - ``spare_region_g01_a21oi_2``
     - a21oi_2
     - 1524.44, 595.68
     - A1 ``u_core_registers.orbit_error_flag``, A2
       ``eco_orbit_clear_n``, B1 ``eco_orbit_set``, Y ``eco_orbit_next_n``
   * - ``spare_region_g01_inv_2_1``
     - inv_2
     - 1515.24, 598.40
     - A ``eco_orbit_next_n``, Y ``eco_orbit_next``
   * - ``spare_region_g01_sdfrtp_2_0``
     - sdfrtp_2
     - 1532.26, 598.40
     - D ``eco_orbit_next``, RESET_B ``net2590`` (the reset of
       ``bcr_error_flag``), SCD ``u_fast_control.phase_set``, SCE
       ``net2411``, Q ``u_core_registers.orbit_error_flag``, CLK on its
       leaf as before
   * - ``spare_region_g00_mux2_2``
     - mux2_2
     - 1341.36, 459.68
     - A0 ``_02739_``, A1 ``u_core_registers.orbit_error_flag``, S
       ``_02731_``, X ``eco_read_data_3`` (to ``bridge_rdata[3]``)
   * - ``spare_region_g00_nor2_2_1``
     - nor2_2
     - 1339.52, 462.40
     - A ``_02723_``, B ``_02730_``, Y ``eco_read_not_count_slice``
   * - ``spare_region_g00_a21oi_2``
     - a21oi_2
     - 1345.04, 462.40
     - A1 ``eco_read_not_count_slice``, A2 ``_02744_``, B1 ``_02734_``, Y
       ``eco_read_data_0_n``
   * - ``spare_region_g00_inv_2_0``
     - inv_2
     - 1337.22, 467.84
     - A ``eco_read_data_0_n``, Y ``eco_read_data_0`` (to
       ``bridge_rdata[0]``)

.. image:: ../doc/tc_top_eco_nets.png
   :alt: the top between x 1250 and 1960 um and y 350 and 720 um, with the three spare groups that release 1.2 uses and its changed nets, met1 blue, met2 green, met3 yellow, met4 pink

Group ``spare_region_g00`` stands about 60 um west of the core registers
and the bridge's core half, ``g01`` about 110 um east of them, and ``g03``
29 um from ``fast_bcr_q``. One group could not hold the clear, the flag
and both read bits, which take two ``a21oi`` and three ``nor2``, so the
flag and its next state stand in ``g01``. The flop joins chain 6 between
``phase_set`` and ``bcr``, whose clock arrivals at ff are 1.832 and
1.830 ns against its own 1.832 ns (release 1.1's extracted parasitics, one
corner loaded).

eco-1
-----

The first patch stage used 14 spares, with the ``nor2_2`` of ``g03``
driving the set term to ``g01`` itself. The changed nets were routed in 4 s
with no router violation and no antenna violation. The ECO's sign-off run
(24.5 min) passed equivalence with the fresh synthesis of the patched copy
(34,469 cells against release 1.1's 34,035; the rtl check rests on random
cycles for 262 compare points, as in release 1.1), gatesim, setup (+0.460
ns), hold (+0.098 ns), DRC and LVS, and failed four checks::

    fail slew/func/ss_100C_1v60: 2 pins over; worst spare_region_g03_nor2_2_0/Y 1.833 ns (at most 1.496), spare_region_g01_a21oi_2/B1 1.834 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst spare_region_g03_nor2_2_0/Y 107.1 fF (at most 86.07)
    fail layer/li1: 28 changes: _02510_ (L1M1_PR new at 1338.83 463.59), ...
    fail tc_slice: build/signoff/tc_slice/report.json says FAIL

The slew and capacitance misses are the 460 um set net on a ``nor2_2``. The
fix is the group's ``buf_4`` beside the ``nor2_2``, which drives the long
net (DR-30). The li1 changes are the li1 squares of the new li1-to-met1
contacts on the spares' pins. Every spare output was open in release 1.1,
and the router takes an input pin at another point than the tie did, so no
metal-only use of a spare can leave these contacts unchanged. Each square
lies inside the cell's li1 pin, and ``make eco-masks`` found the merged li1
mask of the GDS unchanged, so the nets with new contacts are listed under
``except`` in ``[frozen]`` with that reason (DR-31). The level check failed
because the slice's own run in that build was not a passing one.

eco-2
-----

With the ``buf_4``, 15 spares and 36 changed nets (15 new, 21 existing, the
three groups' tie nets and one high tie among them). The router held 50,325
nets as special wiring and routed the 36 in 4 s with no violation. The
global router saw one antenna violation on its estimate and mended it with
a jumper, a change of layer within met1 to met4, and the check after
detailed routing found none. The
stage and the GDS take 49 s.
The frozen check passed with 27 excepted nets (the other 9 changed nets got
no new contact). ``--only slack,electrical,antenna,equiv`` passed: setup
+0.460 ns, hold +0.099 ns, 19 of 19 electrical items. The recording run
(``--record``) passed every check but the level check and wrote the record
row. It ran beside a new run of the slice, which emptied the slice's folder
while the top's power check read it, so the first record had 65.4 mW with
the four slices left out. The power figure was recorded again alone after
the slice's run had passed (88.558 mW).

eco-3, the closing run
----------------------

``make signoff`` in a clean clone of commit 864cd8f, with an empty
``build/``, at 8 threads, took 42.9 min and ended ``signoff: every level
and script passed``. It rebuilt release 1.1's slice and top (slice-9 is
slice-8 again), and the guard found every sum equal::

    build/tc_top/9_final.def: OK
    build/tc_slice/views/tc_slice.lef: OK
    build/tc_slice/views/tc_slice_ss_100C_1v60.lib: OK
    build/tc_slice/views/tc_slice_tt_025C_1v80.lib: OK
    build/tc_slice/views/tc_slice_ff_n40C_1v95.lib: OK

``make eco-guard-bad`` then saw the guard stop on a copy of the DEF with
one coordinate changed (``9_final.def: FAILED``). The patched DEF equals
eco-2's (MD5 b9f7ddcb405b1a8f4ef4ad984fe78d0a). ``tc_top_eco`` gave
SIGNOFF PASS with 32 checks, the record among them, and the frozen check's
figures are 0 cells added, removed, resized and moved and 36 nets
rerouted (``excerpts/signoff_tc_top_eco.txt``).

The mask comparison (``make eco-masks``, ``excerpts/eco_masks.txt``) XORs
the merged shapes of every layer of release 1.1's GDS and the patched GDS.
Every base layer, li1, met5 and via4 are unchanged:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mask
     - XOR polygons
     - XOR area (um²)
   * - mcon
     - 130
     - 1.861
   * - met1
     - 2,042
     - 150.807
   * - via
     - 286
     - 6.435
   * - met2
     - 2,897
     - 388.120
   * - via2
     - 398
     - 7.940
   * - met3
     - 857
     - 611.155
   * - via3
     - 80
     - 3.200
   * - met4
     - 130
     - 355.174

``make eco-masks-bad`` saw the comparison fail on a copy with one li1
square added. The new nets, their lengths and layers are in
``excerpts/eco_nets.txt``: the longest are ``eco_orbit_set`` (481 um),
``u_core_registers.orbit_error_flag`` (405 um), ``eco_status_start_n``
(329 um) and ``eco_write_bit3_n`` (313 um). The existing nets that gained
or lost a pin were routed again as a whole, the longest the scan enable
``net2411`` (538.8 um, 18 pins) and the reset ``net2590`` (398.5 um, 22 pins).
Three groups hold the 15 used cells (``excerpts/spares_tc_top_eco.txt``),
and 735 spares remain in the top and 240 in each slice.

The wiring of every changed net after the patch, from the patch stage's
report (``excerpts/eco_nets.txt``, which also counts the vias):

New nets
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 8 12 44

   * - Net
     - Pins
     - Length (um)
     - Layers (um)
   * - ``eco_bcr_first_n``
     - 2
     - 5.7
     - met1 3.8, met2 1.8
   * - ``eco_orbit_set_near``
     - 2
     - 21.5
     - met1 19.3, met2 2.2
   * - ``eco_orbit_set``
     - 2
     - 481.4
     - met1 130.3, met2 65.0, met3 247.5, met4 38.6
   * - ``eco_status_access``
     - 2
     - 5.5
     - met1 0.6, met2 4.9
   * - ``eco_write_bit3_n``
     - 2
     - 312.8
     - met1 39.5, met2 59.8, met3 132.4, met4 81.2
   * - ``eco_status_start_n``
     - 2
     - 329.0
     - met1 22.3, met2 71.5, met3 157.1, met4 78.1
   * - ``eco_orbit_clear``
     - 2
     - 3.4
     - met1 3.4
   * - ``eco_orbit_clear_n``
     - 2
     - 13.6
     - met1 10.4, met2 3.2
   * - ``u_core_registers.orbit_error_flag``
     - 4
     - 405.4
     - met1 26.3, met2 59.1, met3 178.4, met4 141.6
   * - ``eco_orbit_next_n``
     - 2
     - 15.0
     - met1 11.8, met2 3.2
   * - ``eco_orbit_next``
     - 2
     - 20.4
     - met1 0.6, met2 0.6, met3 19.2
   * - ``eco_read_data_3``
     - 2
     - 75.9
     - met1 39.7, met2 10.6, met3 25.6
   * - ``eco_read_not_count_slice``
     - 2
     - 5.4
     - met1 5.4
   * - ``eco_read_data_0_n``
     - 2
     - 15.2
     - met1 10.3, met2 4.9
   * - ``eco_read_data_0``
     - 2
     - 88.3
     - met1 55.9, met2 10.5, met3 21.9

Existing nets routed again
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 8 12 44

   * - Net
     - Pins
     - Length (um)
     - Layers (um)
   * - ``spare_region_g03_low``
     - 24
     - 86.4
     - met1 70.0, met2 12.0, met3 4.4
   * - ``u_fast_control.fast_bcr_q``
     - 4
     - 46.0
     - met1 17.3, met2 26.6, met3 2.1
   * - ``net4258``
     - 10
     - 150.5
     - met1 23.4, met2 71.9, met3 24.4, met4 30.9
   * - ``_30802_``
     - 3
     - 66.2
     - met1 23.9, met2 35.1, met3 7.2
   * - ``spare_region_g00_low``
     - 14
     - 69.4
     - met1 55.3, met2 14.1
   * - ``net3680``
     - 5
     - 387.0
     - met1 23.4, met2 274.4, met3 75.3, met4 13.9
   * - ``_02510_``
     - 8
     - 147.6
     - met1 34.7, met2 58.7, met3 54.2
   * - ``net3709``
     - 6
     - 402.0
     - met1 23.6, met2 239.3, met3 74.9, met4 64.1
   * - ``net3701``
     - 4
     - 342.8
     - met1 42.4, met2 269.8, met3 30.6
   * - ``_02778_``
     - 4
     - 138.7
     - met1 49.9, met2 56.5, met3 32.3
   * - ``spare_region_g01_low``
     - 19
     - 84.4
     - met1 68.0, met2 16.4
   * - ``spare_region_g01_high``
     - 2
     - 59.8
     - met1 8.9, met2 4.7, met3 46.2
   * - ``net2590``
     - 22
     - 398.5
     - met1 103.5, met2 194.0, met3 100.9
   * - ``u_fast_control.phase_set``
     - 6
     - 235.6
     - met1 27.5, met2 33.4, met3 118.4, met4 56.3
   * - ``net2411``
     - 18
     - 538.8
     - met1 96.6, met2 198.7, met3 148.1, met4 95.3
   * - ``_02739_``
     - 2
     - 131.5
     - met1 3.4, met2 30.7, met3 68.9, met4 28.5
   * - ``_02731_``
     - 7
     - 164.2
     - met1 14.2, met2 84.8, met3 65.2
   * - ``_02723_``
     - 27
     - 256.5
     - met1 76.9, met2 102.1, met3 59.8, met4 17.6
   * - ``_02730_``
     - 19
     - 151.3
     - met1 64.1, met2 68.2, met3 19.0
   * - ``_02744_``
     - 8
     - 111.5
     - met1 53.5, met2 49.9, met3 8.1
   * - ``_02734_``
     - 2
     - 142.2
     - met1 22.6, met2 14.6, met3 51.3, met4 53.6

The scan flush of the patched netlists passed 9 of 9 chains, chain 6 at
2,414 flops (``excerpts/scan_flush_eco.txt``). Flat timing, the clock
targets and the layout targets ran on the patched top's sign-off netlist
and parasitics (``excerpts/targets_closing.txt``). The hand-off of the
patched top (``make handoff``, 42 views in 13 s) kept the slice's LEF and
Liberty views at release 1.1's sums, ``make handoff-clock-check`` found
every tap where the flow placed it, and ``make model-check`` passed with
the slow corner's ``in_lane`` hold 49.6 ps optimistic against the 50 ps
bound (49.9 ps in release 1.1), on the same flat figure (4.058 ns).

eco-4, release 1.2.1
--------------------

Release 1.2.1 keeps release 1.2's layout and changes the testbench, which
now takes the layout revision from each design's bench settings (00 for
``tc_top`` and ``tc_slice``, 01 for ``tc_top_eco``) and checks the function
of that revision with the same stimulus at both. The patch keeps its RTL
hunks byte for byte and drops its bench hunks, and the patched RTL of
``make eco-source`` equals eco-3's copy file for file. ``make signoff`` now
also holds the patched top's DEF to ``runs/release_1_2.md5``, the sum of
eco-3's DEF.

``make signoff`` in a clean clone of commit 34f7307, with an empty
``build/``, at 8 threads, took 32 min and ended ``signoff: every level and
script passed`` (``excerpts/release_1_2_1.txt``). The base matched release
1.1's sums, the patched DEF matched release 1.2's, and both comparisons
failed as they must on a DEF with one coordinate changed::

    build/tc_top_eco/9_final.def: OK
    build/eco/release_bad/build/tc_top_eco/9_final.def: FAILED

``tc_slice`` gave SIGNOFF PASS with 28 checks (slice-10) and
``tc_top_eco`` SIGNOFF PASS with 32, every bench run at its revision among
them. Each of the 81 figures of the slice's report and the 95 of the top's
equals eco-3's and slice-9's, apart from the bench's simulation time
(slice 5.8 to 14.0 s, because its orbit run is now ``event_count`` as at
the top; top 12.5 to 8.8 s). The patched top's DEF, final netlist and GDS,
the slice's GDS and the patched RTL's synthesis have the same MD5 sums as
in eco-3, and the mask report, the flush, flat timing, clock and layout
target reports are the same line for line.

The bad-input runs of ``make check-revision-bad`` fail where they must:
release 1.1's RTL at 01 on ID (``ID reads 0x7c010100, expected
0x7c010101``), the patched RTL at 00 on STATUS bit 3 (``expected
0x00000007 (differs in bit 3 orbit_error)``, after its ID has failed too),
and a run without a revision on the missing setting.

Release 1.1 against 1.2
-----------------------

Release 1.1 is top-18 and slice-8, release 1.2 eco-3 and slice-9. Flat and
clock figures are from the own scripts of the same runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.1
     - 1.2
   * - placed cells, top
     - 48,574 (750 spare)
     - 48,574 (735 spare, 15 in use)
   * - cell area, top
     - 517,656 um²
     - 517,656 um²
   * - wire length, top
     - 3,247,488 um
     - 3,250,454 um
   * - power, top, typical corner
     - 88.554 mW
     - 88.558 mW
   * - setup, slice, top, flat (ss)
     - +0.452, +0.460, +0.452 ns
     - +0.452, +0.460, +0.452 ns
   * - hold, slice, top, flat (ff)
     - +0.169, +0.099, +0.093 ns
     - +0.169, +0.099, +0.093 ns
   * - flat setup in shift (ss)
     - +1.831 ns
     - +1.829 ns
   * - insertion, core skew, tap spread
     - 5.397, 0.434, 0.029 ns
     - 5.399, 0.437, 0.029 ns
   * - hold buffers, share of cell area
     - 1.04%
     - 1.04%
   * - static IR drop, top
     - 0.18%
     - 0.18%
   * - clock slew at register pins, top
     - 112 ps
     - 112 ps
   * - DRC, LVS, top
     - 0, clean
     - 0, clean
   * - scan chains, top
     - 2,414 on chains 3 and 5
     - 2,414 on chains 3, 5 and 6

Clock arrivals moved by up to 3 ps because the new wires lie beside clock
wires that were not moved, and extraction couples them. Apart from the wire
length of the new nets, no other figure moved beyond its last digit.

Not run
-------

- No simulation of the patched netlist with back-annotated delays. The
  sign-off gatesim runs the patched bench on it without delays.
- No timing of the change at the typical corner beyond sign-off's own.
- ``signoff/tc_top.toml`` on the rebuilt base: its layout is release 1.1's
  by its MD5 sum, and top-18 signed it off.
