Hand-off 1.1 checks
===================

Three findings on the release 1.0 hand-off were worked on. The top's
timing models were written with sign-off's drivers and loads switched off
by renaming two SDC commands, the clock folder could not run on its own,
and the top's models had never been compared with timing of the routed
design. The first two are closed. The third is now checked. The check
fails on release 1.0 at one figure and passes on release 1.1, narrowly.

On release 1.1
--------------

On the closing build of release 1.1 (slice-8 and top-18, commit 140ee21,
in a clean clone) the targets ran on the normal ``build/`` paths at 8
threads, after ``make signoff``:

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Target
     - Time
     - Result
   * - ``handoff``
     - 11 s
     - 42 views with the spare lists, exit 0
   * - ``handoff-clock-check``
     - 34 s
     - ``PASS clock view: the run finds every tap where the flow placed
       it``
   * - ``model-check``
     - 6 s
     - ``PASS the models are within 50 ps of the routed design at every
       corner``
   * - ``model-check-bad``
     - 1 s
     - the check failed on the edited model as it must

The models agree with flat timing within 8 ps on every port group but
``in_lane``, whose figures come through the slice's view:

.. list-table::
   :header-rows: 1

   * - ``in_lane`` (384)
     - ss model / flat (ns)
     - ss diff (ps)
     - ff model / flat (ns)
     - ff diff (ps)
   * - setup
     - 0.411 / 0.373
     - +38
     - -0.049 / -0.076
     - +27
   * - hold
     - 4.008 / 4.058
     - -50
     - 1.470 / 1.499
     - -29

The slow corner's ``in_lane`` hold lies 49.9 ps on the optimistic side,
inside the 50 ps bound by 0.1 ps. It passes only narrowly, and it is listed
as a weakness of the hand-off: the chip should keep 50 ps of its own margin
on ``in_lane`` hold when it times the block from its models.

The clock view run from the copied hand-off found every tap where the flow
placed it. As on release 1.0 its own tree differs from the flow's tree
step: one delay cell ahead of the H's centre against two, taps 0.158 ns
earlier on the tree step's estimates, and a core spread of 0.457 ns against
0.338 ns. The spare cells reach the run's DEF without dont_touch, and the
run script sets it again on the spare logic cells.

The runs in the sections after this one used release 1.0's build (commit
27e5401, the build of ``runs/release.rst`` in a clean clone), read in place
and never written. Make was pointed
at it with variables, with the layout's products marked old so that no
layout stage ran::

   make TARGET BUILD=build/handoff_dev/work HANDOFF=build/handoff_dev/handoff \
     TOP=$C/tc_top SLICE=$C/tc_slice SLICE_VIEWS=$C/tc_slice/views \
     SIGNOFF_OUT=$C/signoff VIEWS=$C/views SRAM_LIB=... SRAM_LEF=... \
     HANDOFF_CLOCK_CHECK=build/handoff_dev/clock_check \
     MODEL_CHECK=build/handoff_dev/model_check -o $C/tc_top/9_final.def ...

``TARGET`` was ``handoff``, ``handoff-clock-check``, ``model-check`` and
``model-check-bad``, in that order, at 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Target
     - Time
     - Result
   * - ``handoff``
     - 10 s
     - 40 views (30 in 1.0), exit 0
   * - ``handoff-clock-check``
     - 28 s
     - ``PASS clock view``, exit 0
   * - ``model-check``
     - 7 s
     - ``FAIL ss_100C_1v60 in_lane hold: the model differs by -53 ps``,
       exit 2
   * - ``model-check-bad``
     - under 1 s
     - the check failed on the edited model as it must, exit 0

Views SDC
---------

The drivers and loads moved from ``tc_top.ports.sdc`` into
``tc_top.drivers.sdc``, which ``tc_top.func.sdc``, ``tc_top.shift.sdc`` and
``tc_top.flow.sdc`` source ahead of the port budgets, as before. The new
``tc_top.views.sdc`` has the functional clocks, uncertainties, case analysis
and transition limit and sources the port budgets alone, and
``flow/handoff/timing_model.tcl`` reads it in place of the renamed commands.

Each mode's constraints were read on the routed top at ss_100C_1v60 before
and after the split and written back with ``write_sdc``. The files were
equal for ``func``, ``shift`` and the layout's SDC, and the views SDC wrote
the same file as 1.0's ``func`` with the two commands renamed. All three
models came out byte for byte equal to 1.0's:

.. list-table::
   :header-rows: 1

   * - Model
     - MD5, 1.0 and 1.1
   * - ``tc_top_ss_100C_1v60.lib``
     - 652fcfcd0131dfc0546e1490431cc9f3
   * - ``tc_top_tt_025C_1v80.lib``
     - 69c44dc9f3d690c6f28d86cb162dbebd
   * - ``tc_top_ff_n40C_1v95.lib``
     - c92dc742a0ee0e131fccc125df2467f3

The other views that 1.0 had (GDS, LEF, netlists, SPEF, slice Liberty)
also kept their MD5 sums. The hand-off's SDC folders gain
``tc_slice.views.sdc``, ``tc_top.views.sdc``, ``tc_top.drivers.sdc`` and
``tc_top.flow.sdc``.

Clock view
----------

``clock_balance.tcl`` sourced ``flow/common/extraction.tcl`` by a path from
the checkout's root. It now looks for ``extraction.tcl`` beside itself
first, then in ``../common``. In the flow that resolves to the same file,
as a session from the checkout showed, so the tree step, the ECO and the
final step source the same code as before. The clock folder now also holds
``extraction.tcl``, ``libraries.tcl``, the placed top (``5_place.def``),
the flow's run-time copies of the SRAM's LEF and Liberty, and
``clock_run.tcl``, which reads these, the hand-off's slice views and SDC,
the PDK's cell libraries and the platform, and then runs ``clock.tcl`` as
the tree step does.

The check copied the hand-off into an empty folder and ran the view there.
The log's ``read`` lines (LEF, Liberty, DEF and SDC) name only files of
that copy, the PDK and the platform. The Tcl files are sourced from the
copy's clock folder, the extraction rules come from the PDK, and the SDC
sources ``/opt/signoff/sdc.tcl``, which the hand-off does not carry. The
report was compared with the routed tree's report in the hand-off and with
the tree step's database (``6_cts.odb``), reported again with the tree
step's own estimates. That database has been through the tree step's
timing repair, so it can differ from the step's own report by a few ps.

.. list-table::
   :header-rows: 1

   * - Figure (ns, late, ss_100C_1v60)
     - routed tree (hand-off)
     - tree step
     - clock view run
   * - taps, ``u_slice0`` to ``u_slice3``
     - 2.625 to 2.648
     - 2.399 to 2.401
     - 2.538 to 2.540
   * - slice registers, mean
     - 4.945
     - 4.687
     - 4.825
   * - top registers, first, last, mean
     - 4.796, 5.188, 4.998
     - 4.575, 4.961, 4.803
     - 4.707, 4.999, 4.867
   * - SRAM clock pins, mean
     - 4.823
     - 4.623
     - 4.741
   * - ``hclk`` registers
     - 1.466 to 1.506
     - 1.424 to 1.451
     - 1.416 to 1.442
   * - delay cell ahead of the H's centre
     - ``clkdlybuf4s15_2``
     - ``clkdlybuf4s15_2``
     - ``clkdlybuf4s25_2``
   * - slices' mean less the top's
     - not reported
     - -0.111 (tree step's log)
     - -0.047
   * - tree builder's buffers
     - not counted
     - 633
     - 756

The tap positions matched exactly, and the hand-built trunk, H and branch
(root, trunk, centre, four arms and branch root) have the same cells in
the same places. The top's own tree did not match. The tree builder
decides by trial repair whether to keep skew on purpose, and there the
runs parted::

   tree step: [INFO CTS-0911] The tree is balanced: the trees that were built with skew on purpose did not pay in a trial repair
   run:       [INFO CTS-0920] The tree has skew on purpose, planned within 34 ps

The top's registers then came out 64 ps later on the mean, so the balance
took a coarser delay cell ahead of the H's centre, and the taps are 139 ps
later than the tree step's.

The DEF is the cause. The same run script on the flow's ``5_place.odb``
in place of the DEF, at 4 threads, repeated the tree step exactly: the same
four ``CTS-0911`` lines, the same buffer counts in each of the twelve trees
(642 clock cells in all) and ``slices' mean less the top's -0.111 ns``. The
DEF lists the cells by name, where the database keeps the order in which
they were made, and it turns locked cells into fixed ones. The SRAM views
count too: with the PDK's views in place of the flow's copies the run gave
-0.076 ns from the database and -0.061 ns from the DEF, so the hand-off
carries the copies. From the database, 2, 3 and 4 threads gave the same
report, and 4 threads repeated the tree step's run at 8, so the thread
count plays no part. Runs of the view from the same DEF gave the same
report each time.

The routed tree reads 0.09 to 0.25 ns later at the taps than either
estimate because it stands on extracted parasitics. The check therefore
holds the taps' positions and the readability of all three reports, and
lists the rest.

Model check
-----------

``scripts/model_check.tcl`` times both levels flat on sign-off's netlists
and parasitics, as ``scripts/flat_design.tcl`` does, with the views SDC.
Flat timing was used because ``in_lane`` ends on the slices' registers.
Each input's delay is set to 0 from its clock, the uncertainty to 0, and no
driver or load is set, so the figures stand at the models' first table
entries (zero slew, no load beyond the pin's own).
Setup and hold keep the 5% derate, as the models' checks do. Clock to
output is taken with the derates at 1.0, because the models' delay arcs are
written without it. ``scripts/model_check.py`` reads the Liberty files,
takes each group's worst bit on both sides and fails on a difference over
50 ps, on a missing arc or path, on an arc of another clock, or on a file
that it cannot read. 50 ps is the specification's hold uncertainty, the
smallest margin that the chip keeps on any check.

Differences are the model's figure less the routed design's, in ps. A
negative setup or hold difference and a positive early output difference
are optimistic.

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - ss model (ns)
     - ss routed (ns)
     - ss diff
     - ff model (ns)
     - ff routed (ns)
     - ff diff
   * - ``in_lane`` (384)
     - setup
     - 1.126
     - 1.088
     - +38
     - 0.121
     - 0.098
     - +23
   * - ``in_lane``
     - hold
     - 4.036
     - 4.089
     - **-53**
     - 1.449
     - 1.481
     - -33
   * - ``fast_bcr``
     - setup
     - -0.356
     - -0.356
     - 0
     - -0.311
     - -0.311
     - 0
   * - ``fast_bcr``
     - hold
     - 2.655
     - 2.655
     - 0
     - 1.014
     - 1.014
     - 0
   * - ``haddr`` (12)
     - setup
     - 2.074
     - 2.074
     - 0
     - 0.421
     - 0.421
     - 0
   * - ``haddr``
     - hold
     - 0.312
     - 0.312
     - 0
     - 0.214
     - 0.214
     - 0
   * - ``hwdata`` (10 read)
     - setup
     - 0.187
     - 0.187
     - 0
     - -0.012
     - -0.012
     - 0
   * - ``hwdata``
     - hold
     - 0.619
     - 0.619
     - 0
     - 0.268
     - 0.268
     - 0
   * - ``hwrite``
     - setup
     - 1.394
     - 1.394
     - 0
     - 0.200
     - 0.200
     - 0
   * - ``hwrite``
     - hold
     - 0.402
     - 0.402
     - 0
     - 0.241
     - 0.241
     - 0
   * - ``hsel``
     - setup
     - 1.437
     - 1.437
     - 0
     - 0.306
     - 0.306
     - 0
   * - ``hsel``
     - hold
     - -0.078
     - -0.078
     - 0
     - 0.098
     - 0.098
     - 0
   * - ``htrans[1]``
     - setup
     - 1.412
     - 1.412
     - 0
     - 0.301
     - 0.301
     - 0
   * - ``htrans[1]``
     - hold
     - 0.005
     - 0.005
     - 0
     - 0.125
     - 0.125
     - 0
   * - ``hsize`` (3)
     - setup
     - 1.366
     - 1.366
     - 0
     - 0.227
     - 0.227
     - 0
   * - ``hsize``
     - hold
     - 0.207
     - 0.207
     - 0
     - 0.186
     - 0.186
     - 0
   * - ``hready``
     - setup
     - 1.441
     - 1.441
     - 0
     - 0.309
     - 0.309
     - 0
   * - ``hready``
     - hold
     - -0.058
     - -0.058
     - 0
     - 0.106
     - 0.106
     - 0
   * - ``out_lane`` (128)
     - output, late
     - 6.660
     - 6.655
     - +5
     - 2.331
     - 2.329
     - +2
   * - ``out_lane``
     - output, early
     - 5.899
     - 5.899
     - 0
     - 2.090
     - 2.090
     - 0
   * - ``hrdata`` (32)
     - output, late
     - 3.274
     - 3.271
     - +3
     - 1.106
     - 1.105
     - +1
   * - ``hrdata``
     - output, early
     - 2.145
     - 2.146
     - -1
     - 0.759
     - 0.759
     - 0
   * - ``hreadyout``
     - output, late
     - 2.454
     - 2.452
     - +2
     - 0.876
     - 0.875
     - +1
   * - ``hreadyout``
     - output, early
     - 2.337
     - 2.338
     - -1
     - 0.831
     - 0.831
     - 0
   * - ``hresp``
     - output, late
     - 2.353
     - 2.351
     - +2
     - 0.822
     - 0.820
     - +1
   * - ``hresp``
     - output, early
     - 2.332
     - 2.333
     - -1
     - 0.813
     - 0.813
     - 0

The check fails on 1.0 at one figure::

   ss_100C_1v60  in_lane    hold           384     4.036     4.089     -53  FAIL  in_lane[165] rise / in_lane[108] rise
   FAIL ss_100C_1v60 in_lane hold: the model differs by -53 ps

The difference comes from the slice's timing view. In a session with the
top's routed database, the slice's Liberty view and the top's sign-off
parasitics, all 1,536 ``in_lane`` setup and hold figures equalled the
model's within 0.01 ps at both corners. Bit by bit, the model less flat
timing runs from -85 to +57 ps for hold and -70 to +86 ps for setup at
ss_100C_1v60, and from -37 to +15 ps for hold at ff_n40C_1v95. That
session was run once by hand and is not a make target. The flat design
meets ``in_lane`` hold with its budget (+0.343 ns at ss_100C_1v60 in 1.0's
``make flat-timing``), so the design is not at fault. The model, however,
tells the chip 53 ps more hold margin at the slow corner than there is.
Writing the slice's view closer to its flat timing is the next work.

``model-check-bad`` lowers both first entries of ``hwrite``'s setup tables
in the slow model by 0.2 ns and must fail on that group::

   ss_100C_1v60  hwrite     setup            1     1.194     1.394    -200  FAIL  hwrite fall / hwrite fall
   FAIL ss_100C_1v60 hwrite setup: the model differs by -200 ps

A truncated model, a missing figures file and a figures file without its
``PASS`` line each made the script exit 1.

Not run
-------

- On release 1.0's build, no layout stage and no sign-off ran, and the
  targets read that build through overridden variables. The closing run of
  release 1.1 rebuilt both levels with the split SDC, and its sign-off and
  the targets above ran on the normal paths.
- The model check at tt_025C_1v80, and at slews and loads other than the
  tables' first entries.
- The clock view from the routed database in place of the DEF, which only
  the flow's layout tool reads.
