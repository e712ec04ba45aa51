SRAM views at the corners (release 2.1)
=======================================

The buffer's ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros come with a
typical Liberty view only. Up to release 2.0.2 sign-off, flat timing and
the hand-off's models timed them with that view at ss_100C_1v60 and
ff_n40C_1v95, with a derate of 0.90 / 1.10 on the macro's cell delays.
Release 2.1 times every SRAM arc at each corner with a view of that corner,
derived from the typical one, and judges release 2.0's routed layout with
the new views before any layout run.

How the views are derived
-------------------------

``flow/common/sram_views.py``, the script that already wrote the flow's
run-time copies of the macro's LEF and typical Liberty, now also writes a
slow and a fast view into ``build/views/``. It scales the typical view by
ratios that it measures on the kit's own Liberty
(``sky130_fd_sc_hd__tt_025C_1v80``, ``__ss_100C_1v60``,
``__ff_n40C_1v95``):

- over the cells on the macro's pins in release 2.0's routed top (read off
  ``tc_top``'s final netlist): those that drive its address, data and
  clock pins (``buf_1``, ``buf_2``, ``bufinv_16``, ``clkbuf_1``,
  ``clkbuf_4``, ``clkbuf_16``, ``clkinv_2``, ``clkinv_4``, ``clkinv_16``,
  ``inv_1`` to ``inv_16``, ``sdfrtp_1``), those that its read data drives
  (``buf_1``, ``buf_2``, ``buf_4``, ``clkbuf_1``, ``inv_2``), and the scan
  flops that launch into it and capture from it (``sdfrtp_1``, 128 capture
  flops on the read data); tie cells have no arcs and are left out;
- at the typical table entry nearest the macro pins' own slew and load:
  the load is the capacitance of its input pins (0.00689 pF), the slew is
  the transition of its outputs at that load (0.005 ns), both from the
  typical view; the kit's corners have axes of their own, so the corner's
  value is interpolated at the typical entry's slew and load;
- over rise and fall arcs, skipping typical entries under 0.01 ns (none was
  skipped at this entry; 80 ratios were measured).

The rules, each printed by the generator with the cell, arc and entry it
came from (``build/views/sram_views.log``):

- slow: delay and transition tables by the largest delay ratio, setup and
  recovery by the flops' setup ratio, pulse width and minimum period by the
  flops' pulse-width ratio; hold is left as it is;
- fast: delay and transition tables by the smallest delay ratio, hold by
  the flops' hold ratio where that makes the check harder; setup, pulse
  width and period are left as they are;
- no table is scaled where that would ease its check.

Each view's library is named for its corner
(``sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60``, ``..._ff_n40C_1v95``;
the typical one keeps the macro's own name, ``..._TT_1p8V_25C_lib``), with
the corner's voltage and temperature. The typical copy and the LEF are
unchanged byte for byte, and the generator rewrites a file only when its
content changes, so the layout, which times with the typical view, did not
rerun. The generator fails unless it writes all three views:
``make sram-views-bad``, in ``make check``, runs it with the kit's ff
Liberty missing and requires
``FAIL the SRAM views for ff_n40C_1v95 were not written``.

Ratios
------

Lines of ``build/views/sram_views.log`` (build ``s30``, 2026-12-25):

.. code-block:: text

   the macro's own slew 0.0050 ns (its output transition at its pin load) and load 0.00689 pF (its input pin capacitance)
   ss_100C_1v60 largest delay ratio, for delay and transition 2.022: sky130_fd_sc_hd__sdfrtp_1 CLK->Q rising_edge cell_fall at input_net_transition 0.0100, total_output_net_capacitance 0.0096: 0.6944 / 0.3434 ns
   ss_100C_1v60 flops' setup ratio, for setup and recovery 2.275: sky130_fd_sc_hd__sdfrtp_1 CLK->D setup_rising rise_constraint at related_pin_transition 0.0100, constrained_pin_transition 0.0100: 0.2767 / 0.1216 ns
   ss_100C_1v60 flops' pulse-width ratio, for pulse width and minimum period 2.213: sky130_fd_sc_hd__sdfrtp_1 CLK->CLK min_pulse_width rise_constraint at related_pin_transition 0.0100: 0.3077 / 0.1390 ns
   ff_n40C_1v95 smallest delay ratio, for delay and transition 0.642: sky130_fd_sc_hd__sdfrtp_1 CLK->Q rising_edge cell_fall at input_net_transition 0.0100, total_output_net_capacitance 0.0096: 0.2206 / 0.3434 ns
   ff_n40C_1v95 flops' hold ratio 0.613, for hold where it is harder: sky130_fd_sc_hd__sdfrtp_1 CLK->D hold_rising fall_constraint at related_pin_transition 0.0100, constrained_pin_transition 0.0100: -0.1103 / -0.1799 ns
   ff_n40C_1v95 flops' hold ratio 0.553, for hold where it is harder: sky130_fd_sc_hd__sdfrtp_1 CLK->D hold_rising rise_constraint at related_pin_transition 0.0100, constrained_pin_transition 0.0100: -0.0468 / -0.0847 ns
   ss_100C_1v60 applied x2.022 to every falling_edge cell_rise, cell_fall, rise_transition and fall_transition table
   ss_100C_1v60 applied x2.213 to every min_pulse_width and minimum_period table
   ss_100C_1v60 applied x2.275 to every setup_rising table
   ff_n40C_1v95 applied x0.642 to every falling_edge cell_rise, cell_fall, rise_transition and fall_transition table
   ff_n40C_1v95 applied x0.553 to every hold_rising table

(the ``applied`` lines are joined here; the log has one a table kind). The
other measured delay ratios lie between 1.475 (``clkinv_16`` rise) and
2.022 at ss, and between 0.642 and 0.773 at ff.

The macro's arcs that follow:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Arc
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - clock (falling edge) to read data, ns, at the three loads
     - 0.685, 0.744, 0.979
     - 0.339, 0.368, 0.484
     - 0.218, 0.236, 0.311
   * - setup of address, data, mask and controls, ns
     - 0.234
     - 0.103
     - 0.103
   * - hold of the same, ns
     - -0.056
     - -0.056
     - -0.031
   * - minimum pulse width of ``clk0`` and ``clk1``, ns
     - 1.982
     - 0.8955
     - 0.8955
   * - minimum period, ns
     - 3.964
     - 1.791
     - 1.791

The 5% of SRAM derate above the cells' stays in ``constraints/tc_top.ports.sdc``
for the spread between the kit's cells and the macro's own circuits, so at
ss the read arc takes 0.979 x 1.10 = 1.08 ns at its largest load.

At this entry the ratios are smaller than the plan's estimate from the
middle of the kit's tables (2.0 to 2.6 for delay, about 2.9 for setup and
5 for pulse width at ss), because the kit's cells slow down less at ss
where the input slew and the load are as small as the macro's own. The
rule that the specification states is the nearest entry, so the views keep
it; a chip team with characterized views of the macro replaces them.

Release 2.0's layout judged with the views
------------------------------------------

All runs on build ``s30``, a copy of release 2.0.2's closing build (clean
clone of 3f08148), whose DEF and GDS files have release 2.0's MD5 sums
(``af161d97...`` slice DEF, ``ef155709...`` top DEF, ``6caa3c59...`` slice
GDS, ``82eb981f...`` top GDS), with the generator's three views.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``signoff run signoff/tc_top.toml --only timing,macros --out
       build/signoff/tc_top.corners`` (3.7 min)
     - SIGNOFF PARTIAL, 9 checks run and passed: macros (11 items),
       parasitics, electrical (19), slack (48), corners (12), constrained
       (19), clocks (16), exceptions, sdc (21); setup +0.262, hold +0.096
       ns, as release 2.0 with the typical view. Sign-off read
       ``build/views/..._ss_100C_1v60.lib`` at ss and ``..._ff_n40C_1v95.lib``
       at ff (``timing/*/*/sta.tcl``)
   * - ``make flat-timing`` (4 runs)
     - all pass: func ss setup +0.259, hold +0.265; shift ss setup +3.219;
       func and shift ff hold +0.096 ns, each equal to release 2.0's; func
       ff setup +5.027 (4.878 with the typical view, the read capture)
   * - ``make spare-timing``
     - all pass, worst link hold +0.068 ns ff and +0.463 ns ss, as before
   * - ``make clock-targets``
     - pass, insertion 5.519 ns, skew 0.503, tap spread 0.015, hold
       buffers 1.78% / 0.20%, as before
   * - ``make scan-enable-timing``
     - pass at the shift period, 19,784 endpoints at ss and ff
   * - ``make handoff model-check`` (the top's models rewritten with the
       corner views)
     - pass; every port group within 9 ps of flat timing at ss and 1 ps at
       ff, as with the typical view
   * - ``make sram-paths`` and ``make sram-paths-typical``
     - all pass; the table below

The SRAMs' paths, flat across both levels, worst over the four macros.
"before" times them with the typical view at every corner, as release 2.0
was timed (``make sram-paths-typical``, ``FLAT_SRAM_TYPICAL=1``, a record
and no check); "after" with the corner's view (``make sram-paths``).
Slack in ns:

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 22

   * - Path (mode ``func``)
     - ss before
     - ss after
     - ff before
     - ff after
     - worst path after
   * - read capture, setup
     - 3.786
     - 3.361
     - 4.878
     - 5.027
     - ``u_sram0/dout1[4]`` to ``read_capture[4]`` (ss)
   * - read capture, hold
     - 6.387
     - 6.715
     - 6.503
     - 6.389
     - ``u_sram1/dout1[26]`` to ``read_capture[58]``
   * - port 0 inputs, setup
     - 8.514
     - 8.383
     - 10.797
     - 10.797
     - ``write_addr[0]`` to ``u_sram0/addr0[0]``
   * - port 0 inputs, hold
     - 0.735
     - 0.735
     - 0.237
     - 0.212
     - ``u_append.stream_word[51]`` to ``u_sram1/din0[19]`` (ff)
   * - port 1 inputs, setup
     - 7.116
     - 6.985
     - 10.437
     - 10.437
     - ``write_addr[5]`` to ``u_sram0/addr1[7]``
   * - port 1 inputs, hold
     - 1.164
     - 1.164
     - 0.386
     - 0.361
     - ``write_addr[4]`` to ``u_sram0/addr1[4]`` (ff)
   * - clock pulse width (16 checks)
     - 5.231
     - 4.145
     - 5.336
     - 5.336
     - ``u_sram0/clk0`` high (ss)
   * - minimum period (8 checks)
     - 10.709
     - 8.536
     - 10.709
     - 10.709
     - every clock pin

In mode ``shift`` the same paths keep 22.1 ns or more of setup, and hold
equals ``func``'s: 0.212 ns on port 0 and 0.361 ns on port 1 at ff.

Lines of the runs (``build/flat/sram_func_ss_100C_1v60.log`` and
``build/flat/sram_func_ff_n40C_1v95.log``):

.. code-block:: text

   SRAM view sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60
   setup read_capture  worst    3.361 ns over  128 endpoints, u_stream.u_buffer.u_sram0.u_macro/dout1[4] to u_stream.u_buffer.read_capture[4]$_DFF_PP0_/D
   setup port0_inputs  worst    8.383 ns over  160 endpoints, u_stream.u_buffer.write_addr[0]$_DFF_PP0_/Q to u_stream.u_buffer.u_sram0.u_macro/addr0[0]
   setup port1_inputs  worst    6.985 ns over   32 endpoints, u_stream.u_buffer.write_addr[5]$_DFF_PP0_/Q to u_stream.u_buffer.u_sram0.u_macro/addr1[7]
   min_pulse_width worst    4.145 ns over 16 SRAM clock pin checks
   min_period      worst    8.536 ns over 8 SRAM clock pin checks
   PASS SRAM paths, ss_100C_1v60, func
   SRAM view sky130_sram_1kbyte_1rw1r_32x256_8_ff_n40C_1v95
   hold  read_capture  worst    6.389 ns over  128 endpoints, u_stream.u_buffer.u_sram1.u_macro/dout1[26] to u_stream.u_buffer.read_capture[58]$_DFF_PP0_/D
   hold  port0_inputs  worst    0.212 ns over  160 endpoints, u_stream.u_append.stream_word[51]$_DFF_PP0_/Q to u_stream.u_buffer.u_sram1.u_macro/din0[19]
   hold  port1_inputs  worst    0.361 ns over   32 endpoints, u_stream.u_buffer.write_addr[4]$_DFF_PP0_/Q to u_stream.u_buffer.u_sram0.u_macro/addr1[4]
   PASS SRAM paths, ff_n40C_1v95, func

The worst path through a macro is still 3.1 ns from the
block's worst (+0.259 ns, inside a slice), and the SRAMs' worst hold,
+0.212 ns on port 0 at ff, stands above the block's +0.096 ns.

``make sram-paths-bad`` times ss with a copy of the slow view whose clock
pins need 7.0 ns of pulse width and fails
(``min_pulse_width worst -0.874 ns over 16 SRAM clock pin checks``).

Decision
--------

Every path passes, so release 2.0's layout is kept, DEF and GDS sums
equal. The layout's own timing keeps the typical view; the layout was made
with it and is judged with the corner views by sign-off and every own
timing script. Power and IR drop keep the typical view and 5 mW a macro.

Not run: characterization of the macro itself, which no kit view offers
here. The corner views are estimates, and every figure through the macros
rests on them.
