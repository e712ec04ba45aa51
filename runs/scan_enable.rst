Timing of scan_en
=================

Sign-off holds ``scan_en`` constant in both modes, so until release 2.0's
closing run no check timed the port itself, and the integration notes gave
it the functional budget of the other scan inputs. ``make
scan-enable-timing`` (``scripts/scan_enable_timing.tcl``) now times every
path from ``scan_en`` flat across both levels on the sign-off runs'
netlists and extraction, with the case analysis on ``scan_en`` lifted and
its budget against both clocks (``constraints/scan_enable.sdc``).

Figures
-------

On release 2.0's layout (slice-17, top-40), at 4 threads, on 2026-12-25.
The same script gives each figure; the mode sets the clock periods.

.. list-table::
   :header-rows: 1
   :widths: 22 16 14 16 32

   * - Run
     - Mode (period)
     - Corner
     - Endpoints
     - Worst slack
   * - ``make scan-enable-timing``
     - shift (50 ns)
     - ss_100C_1v60
     - 19,784
     - setup +36.527 ns, at a clock gate of ``u_slice1``
   * - ``make scan-enable-timing``
     - shift (50 ns)
     - ff_n40C_1v95
     - 19,784
     - hold +0.239 ns, at the top's ``cfg_rdata[9]``
   * - ``make scan-enable-timing-func``
     - func (12.5 ns)
     - ss_100C_1v60
     - 19,784
     - setup -0.973 ns; 3,001 endpoints fail, all inside the slices
   * - ``make scan-enable-timing-func``
     - func (12.5 ns)
     - ff_n40C_1v95
     - 19,784
     - hold +0.239 ns
   * - ``make scan-enable-timing-bad``
     - shift, 49.0 ns budget
     - ss_100C_1v60
     - 19,784
     - setup -7.474 ns; fails, as it must

Of the 19,784 endpoints, 72 are on ``hclk``. ``make signoff`` runs the two
shift runs and the bad-input run.

Cause of the functional miss
----------------------------

The worst path at the functional period leaves the port at the mean core
arrival plus 5.0 ns (10.25 ns), spends 4.96 ns in the top's inverter tree
to ``u_slice1``'s ``scan_en`` pin and 0.86 ns inside the slice, and
reaches the scan enable of a clock gate 0.97 ns after its 15.12 ns
requirement. The slices' timing views are written with ``scan_en`` held at
0, so the top's layout sees no timing arc behind the slices' ``scan_en``
pins and buffers those branches for slew and load alone. The slices' port
budget (8.1 ns from their clock) leaves the top 3.1 ns after the port's
5.0 ns.

``scan_en`` is static in function and changes between shift and capture
with the clocks at the shift rate, which the integration notes now state,
so the functional figure binds nothing that the interface offers. It is
recorded because a test that switched ``scan_en`` between capture pulses
at the functional rate would fail.

Layout trial
------------

Two top layouts bounded the top's share of the path in the layout's
constraints, as the top bounds the core reset's path to the slices, on the
release's slices and synthesis:

- top-42: ``set_max_delay 8.1 -ignore_clock_latency`` from ``scan_en`` to
  the slices' pins. The port's input delay carries the mean core arrival
  (5.6 ns at ss), which the option does not take off, so the bound asked
  the top for a negative time; the flow ended 4.06 ns short and was
  dropped.
- top-43: the same bound at 13.7 ns (8.1 ns plus the mean arrival at ss).
  The flow met it, with 0.48 to 1.24 ns to spare at the four slices, but
  the whole top's repair came out otherwise: 47,549 cells and 504,314 um²
  of cell area against the release's 44,445 and 495,602 um² by the same
  count (fill, taps and decaps left out), over the 500,000 um² goal, on
  the flow's own extraction.

Neither went to sign-off, and the release keeps top-40. The bound of
top-43 is the change to make with the next all-layer release, judged
against the area goal at placement and after the tree.
