Hand-off SDC (release 2.1)
==========================

Up to release 2.0.2 the hand-off delivered the source constraints, which
source the sign-off installation's ``sdc.tcl`` for ``at_mean_arrival``, a
file that the hand-off does not carry and a chip team's timing tool does not
have. The register that ``at_mean_arrival`` picks as reference also depends
on the session: in the sign-off database of release 2.0's top, mode
``func``, it picks ``u_stream.u_packer.pack_sum[159]`` at ss_100C_1v60,
``u_stream.u_merge.sorted_sum[163]`` at ff_n40C_1v95 and
``u_stream.u_packer.build_slot[56]`` at tt_025C_1v80 for the core ports,
and ``u_ahb_slave.transfer_address[0]``, ``hrdata[24]`` and ``hrdata[23]``
for the AHB ports. One resolved file cannot stand for every corner.

The files
---------

``make handoff`` writes one plain SDC a level, mode and corner into each
level's ``sdc/`` folder, with the corner in its name
(``tc_top.func.ss_100C_1v60.sdc`` and so on): the modes ``func`` and
``shift`` that sign-off times, the views SDC that the timing views are
written from and, at the top, the layout's SDC that the clock view runs
with; 9 files for ``tc_slice`` and 12 for ``tc_top``.
``flow/handoff/write_sdc.tcl`` writes each in a session with that corner
alone, on the sign-off database and parasitics of the level, with the
source constraints loaded as sign-off loads them (the helper, the built
tree, the corner's variables, the sources read from the project's root,
every clock propagated, the parasitics read again), and writes them back
with every reference pin and value resolved. The writer fails where the
written text still names a library, the helper or a ``source``. The SRAM's
derate, which ``constraints/tc_top.ports.sdc`` sets on the macro's library
cell, is set on the four macro instances instead, because the timer writes a
library cell with its library's name, which another view of the macro would
not match. The source constraints are unchanged; the hand-off no longer
carries them. It carries the three SRAM views in ``tc_top/sram/``.

The files are written by OpenROAD, sign-off's own timer: the layout tool,
with the same helper, picks other reference registers (``tools/README.rst``).

The check
---------

``make handoff-sdc-check`` (in ``make signoff``) times each routed level at
each corner in both modes twice, with sign-off's timer:

- in ``build/handoff_sdc_check/alone``, a folder that holds a copy of the
  hand-off and the check's script and nothing else, reading the hand-off's
  netlist, parasitics, slice views, SRAM views and LEFs, the PDK's cell
  Liberty and the platform's LEFs, and the delivered file by ``read_sdc``;
  the session runs in a mount namespace where ``/opt/signoff`` is an empty
  folder, so the installation's file is out of its reach;
- in the checkout, with the source constraints loaded as sign-off loads
  them, on the sign-off database.

Both legs time with on-chip variation and recovery, removal and
gated-clock checks on, as sign-off does. ``scripts/handoff_sdc_compare.py``
requires the same worst setup and hold within 1 ps for each port group
(top: input lanes and fast control, output lanes, AHB inputs, AHB outputs,
scan inputs, scan outputs, core reset; slice: input lanes, neighbour
inputs and outputs, merge outputs, configuration inputs and outputs,
identity, reset, scan inputs and outputs), for the SRAMs' paths (read
capture, port 0 inputs, port 1 inputs, and the period check of their clock
pins), and for the whole design, and the same numbers of endpoints in each
group and of timed, excepted (``set_max_delay``) and unconstrained
endpoints. The SRAMs' pulse width is left to sign-off and ``make
sram-paths``: this timer reports no pulse-width check where a path
exception starts from a clock, as here. A thirteenth run times the top at
ss in mode ``func`` with the slow SRAM view renamed (library
``characterized_ss_100C_1v60``), as a characterized view would be.

Result on release 2.0's layout
------------------------------

Build ``s30`` (release 2.0.2's closing build with the corner views), 2
min 20 s at 8 jobs:

.. code-block:: text

   tc_slice.func.ss_100C_1v60: 22 figures, largest slack difference 0.000 ps
   ...
   tc_top.shift.ff_n40C_1v95: 23 figures, largest slack difference 0.000 ps
   tc_top.func.ss_100C_1v60.renamed_sram_view: 23 figures, largest slack difference 0.000 ps
   PASS hand-off SDC check: 13 runs agree within 1 ps

Every figure of every run is equal to the last printed digit (1 fs). The
whole-design figures of the delivered leg (worst setup, timed and
excepted setup endpoints, worst hold, timed hold endpoints; ns):

.. list-table::
   :header-rows: 1
   :widths: 30 14 10 10 14 10

   * - Run
     - setup
     - timed
     - excepted
     - hold
     - timed
   * - ``tc_slice`` func ss / tt / ff
     - 0.562 / 2.404 / 3.005
     - 9,736
     - 0
     - 0.259 / 0.249 / 0.155
     - 9,736
   * - ``tc_slice`` shift ss / tt / ff
     - 38.062 / 39.904 / 40.505
     - 9,736
     - 0
     - 0.259 / 0.249 / 0.155
     - 9,736
   * - ``tc_top`` func ss / tt / ff
     - 0.262 / 4.128 / 5.027
     - 21,630
     - 74
     - 0.264 / 0.195 / 0.096
     - 21,556
   * - ``tc_top`` shift ss / tt / ff
     - 3.220 / 7.373 / 9.109
     - 21,640
     - 6,846
     - 0.264 / 0.195 / 0.096
     - 14,794

No endpoint is unconstrained in any run. The ``tc_top`` figures equal
sign-off's (setup +0.262 at ss, hold +0.096 ns at ff). At ff in mode
``func`` the top's worst hold stands on an AHB input (+0.096 ns), the
input lanes keep +0.159, the scan inputs +0.189 and the SRAMs' port 0
inputs +0.212 ns.

Failing runs
------------

``make handoff-sdc-check-bad`` (in ``make signoff``) requires three
failures:

- a copy of ``tc_top.func.ss_100C_1v60.sdc`` with
  ``source /opt/signoff/sdc.tcl`` as its first line, timed in the hand-off's
  folder: the session fails,
  ``FAIL delivered constraints bad/sources.sdc: Error: sources.sdc, 1 couldn't read file "/opt/signoff/sdc.tcl": no such file or directory``;
- ``tc_top.func.ss_100C_1v60.sdc`` timed at ff_n40C_1v95, against the
  source constraints at ff: 13 differences, up to 8.2 ps, for example
  ``FAIL tc_top.func.ff_n40C_1v95 input_lanes setup: slack 5.272980 delivered against 5.264804 ns source, 8.176 ps apart``
  and ``FAIL tc_top.func.ff_n40C_1v95 design hold: slack 0.098470 delivered against 0.095947 ns source, 2.523 ps apart``,
  where the slow corner's reference registers make the block's worst hold
  look 2.5 ps better than it is;
- ``tc_top.func.ss_100C_1v60.sdc`` with the SRAM's derate set back on the
  library cell, as the timer writes it, timed with the renamed SRAM view:
  the timer warns ``library 'sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60' not found``
  and drops the derate, and
  ``FAIL tc_top.func.ss_100C_1v60 sram_read_capture setup: slack 3.399991 delivered against 3.360993 ns source, 38.998 ps apart``.

The clock view
--------------

``clock_run.tcl`` reads ``tc_top.flow.ss_100C_1v60.sdc`` from the
hand-off, and ``make handoff-clock-check`` now runs it with the sign-off
installation hidden as well: ``PASS clock view: the run finds every tap
where the flow placed it`` (build ``s30``).

Not done
--------

No timer but sign-off's was held to the 1 ps bound. The layout tool,
reading the same delivered file, timed the inputs within 5 ps of sign-off's
timer and the output ports up to 0.31 ns apart (``tools/README.rst``), so
a chip team's own timer may differ by its own delay calculation.
