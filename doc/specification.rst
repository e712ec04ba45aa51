Trigger concentrator specification
==================================

The trigger concentrator (fireweed-tc) takes twelve 32-bit lane words in
every 40 MHz bunch crossing, calibrates and ranks the 48 calorimeter cells
that they carry, and writes one variable-length frame per crossing into a
128-bit stream. The stream passes through a 256-word buffer and leaves on
eight 16-bit output lanes at a fixed latency. The core runs at 80 MHz
(``core_clk``), so a crossing lasts two core cycles and every unit accepts
one event every two cycles without stalling.

The design has two levels. The slice (``tc_slice``) handles three lanes and
is hardened once and placed four times. The top (``tc_top``) holds the
merge, the packer, the buffer with its four SRAM macros, the AHB-Lite slave
with its bridge, fast control and the clock tree. Timing is signed off flat
across both levels. The ports and registers are specified in
:doc:`interface`.

Cells and codes
---------------

The 48 cells form a grid of 4 rows (eta) by 12 columns (phi), and phi wraps
around. Lane ``j`` carries column ``j`` and slice ``s`` (0 to 3) receives
lanes ``3s`` to ``3s+2``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Format
   * - lane word
     - bits 31:30 header pattern ``2'b10``, bits 29:28 crossing number
       modulo 4, then four 7-bit input codes, row 3 in bits 27:21 down to
       row 0 in bits 6:0
   * - input code
     - 4-bit exponent ``e`` (bits 6:3) and 3-bit mantissa ``m`` (bits 2:0).
       The value is ``m`` when ``e`` is 0, else ``(8+m) << (e-1)``. The
       largest value is 245,760, so decoded values are 18 bits.
   * - gain
     - 10 bits for each cell, unsigned with 8 fraction bits (256 is unity).
       The calibrated energy is ``(value * gain) >> 8``, 20 bits, at most
       982,080, so it cannot overflow.
   * - output code
     - 4-bit exponent (bits 8:5), 5-bit mantissa (bits 4:0). The value is
       ``m`` when ``e`` is 0, else ``(32+m) << (e-1)``. Encoding rounds down:
       for ``v`` below 32 the code is ``v``; otherwise, with ``p`` the
       position of the leading one of ``v``, ``e = p - 4`` and
       ``m = (v >> (p-5)) & 31``.
   * - remainder
     - the calibrated energy less the decoded value of its output code
   * - threshold
     - 9 bits for each cell, in output-code units. A cell is above threshold
       when its output code is nonzero and not below its threshold. A cell
       that is not above threshold counts as code 0 everywhere.
   * - coarse code
     - the output code with a least significant bit of 8: the code of
       ``sum >> 3``, so value ``(32+m) << (e+2)`` for ``e`` above 0, up to
       8,257,536. Coarse sums are 23 bits.
   * - address
     - 6 bits, ``12*s + 4*(lane in slice) + row``, so cell ``a`` is column
       ``a / 4`` and row ``a % 4``
   * - coarse region
     - region ``r`` (0 to 3) holds columns ``3r-1``, ``3r`` and ``3r+1``
       (column ``-1`` is column 11). Each region has a low half (rows 0
       and 1) and a high half (rows 2 and 3), so there are eight coarse sums,
       numbered ``2r + half``. Column ``c`` lies in region
       ``((c + 1) mod 12) / 3``.

Ranking uses the key formed by the output code and the address: a higher
code ranks first, and of equal codes the lower address ranks first. Every
key is distinct, so every ranking is a total order.

Energy accounting
-----------------

Each coarse sum holds the calibrated energy of every cell of its region half
that is above threshold and is not sent in the frame, plus the remainder of
every such cell that is sent. A cell reaches the sums in one of four ways:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cell
     - Added to its coarse sum
   * - not forwarded by its slice
     - its calibrated energy, by the slice (for the slice's last column, by
       the next slice through the edge exchange)
   * - forwarded by its slice
     - its remainder, by the slice or through the edge exchange
   * - forwarded, ranked 17 to ``4*TOP_K`` in the merge
     - the decoded value of its code, by the merge
   * - forwarded, ranked ``N+1`` to 16 in the packer
     - the decoded value of its code, by the packer

The decoded values of the sent cells plus the eight coarse sums, before the
coarse codes round them, therefore equal the sum of the calibrated energies
of all cells above threshold. The reference model asserts this for every
crossing.

Crossings and fast control
--------------------------

The crossing phase is set by the first ``fast_bcr`` after a core reset.
``fast_bcr`` is asserted in the first core cycle of crossing 0. Until it
arrives, no event is valid and the output lanes carry the idle word. Once the
phase is set, a ``fast_bcr`` in the first cycle of a crossing sets the
crossing counter to 0, and one in the second cycle is ignored and sets the
``bcr_error`` status flag. The crossing counter counts 0 to 3563 and wraps.
From release 1.2, a ``fast_bcr`` in the first cycle of a crossing that finds
the counter at another value than 0 also sets the ``orbit_error`` status
flag, because the local count then disagrees with the orbit. The first
``fast_bcr`` after a core reset finds the counter at its reset value 0 and
sets no flag.

Lane words change only at crossing boundaries and must be valid in the
second cycle of the crossing, in which the slices sample them. The slices
receive the phase as ``bx_phase``, high in the second cycle of every crossing
from the first accepted ``fast_bcr`` on, and ``bcr``, high with ``bx_phase``
in crossing 0.

Lane aligner
------------

Each lane carries a serial stream cut into words at an unknown bit position,
the slip ``s`` (0 to 31). With ``P(c)`` the word sampled in crossing ``c``,
the aligner forms ``F(c) = {P(c-1), P(c)}[63-s:32-s]``, which is the
transmitted word of the previous crossing when the slip is right. Before the
first sample after a core reset, ``P`` is zero.

The aligner runs once per crossing on ``F(c)``. The header is valid when
bits 31:30 are ``2'b10``, and ``h`` is bits 29:28.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - State
     - Action in each crossing
   * - hunt
     - If the header is valid and either the run count is 0 or ``h`` is the
       last ``h`` plus 1 (modulo 4), the run count increments and the last
       ``h`` becomes ``h``. Otherwise the slip advances by one (31 wraps to
       0) and the run count is cleared, so that a constant pattern that
       looks like a header cannot hold the search. When the run count
       reaches 4 the lane locks, with its miss count cleared.
   * - locked
     - If the header is valid and ``h`` is the last ``h`` plus 1, the miss
       count is cleared and the last ``h`` becomes ``h``. Otherwise the miss
       count increments and the last ``h`` increments. When the miss count
       reaches 4 the lane returns to hunt with the run count cleared and
       the slip and the delay kept.

After a core reset each lane is in hunt with slip 0 and both counts 0. The
aligner first runs in crossing 1 after the phase is set, because in crossing
0 the funnel holds only one sampled word. A lane that arrives with slip 0
therefore locks in crossing 4.

The delay line keeps the data bits (27:0) of the last four values of ``F``.
In every crossing in which the lane is locked after its state update and
its header is valid, the aligner computes
``d = (h - (c - 1 - OFFSET)) mod 4``, with ``c`` the crossing counter modulo
4 and ``OFFSET`` the lane offset register. In the crossing in
which it locks, the lane's delay takes ``d``. Later, a different ``d`` sets
the lane's sticky delay error and replaces the delay. The lane's output in
crossing ``c`` is the delay line entry ``F(c - delay)`` when the lane is
locked, after the state update of crossing ``c``, and zero otherwise. Every
lane's output in crossing ``c`` then belongs to event ``E = c - 1 - OFFSET``.

A lane that arrives ``k`` crossings late against the reference
(``P(c) = W(c - k)`` for transmitted words ``W``) gets delay
``(OFFSET - k) mod 4``. Lanes must therefore arrive within a window of four
crossings, from ``OFFSET - 3`` to ``OFFSET`` crossings late. A lane that
drifts out of the window wraps its delay, which the delay error reports.

Event numbering and validity
----------------------------

The event that leaves the aligners in a crossing is numbered
``E = c - 1 - OFFSET`` modulo 3564, with ``c`` the crossing counter and
``OFFSET`` as they stand in that crossing. The event keeps this number
through the slices, so the events still in the slices when a ``fast_bcr``
restarts the counter keep the numbers of the old count.

Validity uses a count of its own, ``v``, the number of crossings since the
first accepted ``fast_bcr`` after a core reset, which later ``fast_bcr`` do
not restart. An event is valid when ``v`` of the crossing in which it leaves
the aligners is at least ``1 + OFFSET``, with the ``OFFSET`` of that
crossing. Nothing is latched, so an ``OFFSET`` raised in the first crossings
can make an event invalid after a valid one. An invalid event produces no
frame. Every valid event produces exactly one frame, in the crossing's own
slot of the stream, which is slot ``E`` while no restart or CONTROL write
changes the numbering. ``lane_fault`` is set in an event's frame when any of
its twelve lanes was not locked for it.

Slice datapath
--------------

For each cell, in order: decode the input code, multiply by the gain and
drop 8 fraction bits, encode to the output code with a leading-zero count
and a normalizing shift, and compare with the threshold. A cell that is not
above threshold gets code 0 and adds nothing anywhere.

The sorter ranks the slice's 12 cells by key and forwards the first
``TOP_K`` as address and code. ``TOP_K`` is a package parameter. It stays at 8
after the first synthesis, since 6 gives the same total and 10 adds 23,000
cells (run records, Sizing of TOP_K).

The edge exchange sends the slice's last column (lane 2) to the next slice
``(s + 1) mod 4`` as two 21-bit partial sums, rows 0 and 1 and rows 2 and 3.
Each cell adds its calibrated energy, or its remainder where the slice's
sort forwarded it. The slice sends on the neighbour that the ring reaches:
vertical for even ``slice_id``, horizontal for odd, and receives from the
other. Both outputs carry the same flop.

The coarse summer adds, for each half of region ``s``, the contributions of
lanes 0 and 1 of the slice (energy or remainder, as above) and the partial
sum received from slice ``s - 1``.

Merge
-----

The merge takes the four lists of ``TOP_K`` and ranks all ``4*TOP_K``
candidates by key. The first 16 go on as the merged list. Each candidate
ranked 17 or below adds the decoded value of its code to the coarse sum of
its region half. The merge adds the slices' eight coarse sums to these
partial sums and sends the list and the sums east to the packer in two
halves, one in each cycle of the crossing, about 210 wires.

Packer and frame
----------------

A frame is a bit string whose bit 0 is sent first:

.. list-table::
   :header-rows: 1
   :widths: 25 15 60

   * - Field
     - Bits
     - Content
   * - header
     - 16
     - bits 7:0 the event number ``E`` modulo 256, bits 12:8 the cell count
       ``N``, bit 13 ``lane_fault``, bit 14 ``folded`` (a candidate of the
       merged list of 16 with a nonzero code was not sent, so ``N`` is
       below their count), bit 15 ``resync`` (the frame of
       event 2 of the orbit, which starts at offset 0)
   * - map
     - 48
     - bit ``a`` set when cell ``a`` is sent
   * - codes
     - ``9*N``
     - the output codes of the sent cells in increasing address order
   * - coarse
     - 72
     - the eight coarse codes, sum 0 first

Every field is placed least significant bit first: header bit ``i`` is
frame bit ``i``, map bit ``a`` is frame bit ``16 + a``, and bit ``b`` of the
``q``-th code is frame bit ``64 + 9q + b``. Its length is ``136 + 9*N`` bits,
136 to 280. Each event owns a slot of two
stream words (256 bits). The frame of event ``E`` starts in the first word
of its slot at bit offset ``o(E)`` (0 to 127) and the next frame starts where
it ends or at the start of the next slot, whichever is later:

``o(E+1) = max(0, o(E) + 136 + 9*N(E) - 256)``.

Bits between the end of a frame and the start of the next are zero. Stream
bit ``p`` of a slot is word ``p / 128``, bit ``p % 128``.

The packer picks ``N`` as the smaller of the number of merged candidates with
a nonzero code and the largest count that keeps ``o(E+1)`` at most a limit
``lim``:

``N = min(count_nonzero, 16, floor((120 + lim - o(E)) / 9))``

The limit follows the frames that come before a frame of event 2, whatever
their numbers. Of the events that leave the aligners in consecutive
crossings, ``lim`` is 0 for one whose successor is event 2, 120 for one
whose successor's successor is event 2, and 127 otherwise (0 where both
hold). A frame of event 2 therefore starts at offset
0, which is the receiver's point of resynchronization. This holds however a
``fast_bcr`` or a CONTROL write changes the numbers between frames. The
frame before it starts at offset 120 or less, because the frame before that
has a limit of 120 or 0, or there is no such frame, so the count is never
negative. A CONTROL write that skips event 2 leaves its orbit without a
frame of event 2, and the receiver resynchronizes at event 2 of the next
orbit. One that repeats event 2 gives two frames of event 2, each at offset
0 with ``resync`` set. The sent cells are the first ``N`` of the merged
list; candidates ranked ``N+1`` to 16 are folded into the coarse sums.
Under sustained load with every cell above threshold the offset settles at
120, 126, 123 with 13 or 14 cells a frame.

The stream starts at slot 0 (event 0) with offset 0 after the phase is set.
An invalid event writes no frame, and the next offset is 0.

To keep the offset loop short, the merge counts the candidates with a nonzero
code and sends the count with the list, so the band carries 231 wires.

Buffer
------

Four ``sky130_sram_1kbyte_1rw1r_32x256_8`` macros, each behind
``tc_sram_256x32``, hold 32 bits of the stream word (macro ``i`` bits
``32i+31:32i``). Port 0 writes word ``w`` in every cycle, ``w`` counting up
from 0 after a core reset. Port 1 reads word ``w - D`` with the fixed read
offset ``D`` (package parameter ``BUFFER_OFFSET``). Before the phase is set
and before the first frame, the written words are zero. The SRAMs are not
reset, so the output lanes carry the idle word (zero) until ``D`` words have
been written after a core reset. Read data comes after the falling edge and
is captured at the next rising edge by a flop beside the macro.

The macro comes with a typical Liberty view only (tt_025C_1v80). The slow
and fast corners time it with views of their own, which
``flow/common/sram_views.py`` derives from the typical one at build time by
ratios measured on the kit's cells that drive and capture the macro's pins
(``runs/sram_views.rst``): at ss_100C_1v60 its delay and transition tables
grow by the cells' largest delay ratio (2.022), its setup by the flops'
setup ratio (2.275) and its pulse width and minimum period by the flops'
pulse-width ratio (2.213); at ff_n40C_1v95 its delay and transition tables
shrink by the smallest delay ratio (0.642) and its hold by the flops' hold
ratio (0.553), which makes the negative hold harder. No check is eased, and
the 5% of extra derate on the macro stays for the spread between the kit's
cells and the macro's own circuits. Every timing figure through the macros
is therefore an estimate that rests on these views, and a chip team that
has characterized views of the macro re-times the block with them.

Latency
-------

The latency is counted from the first cycle in which a lane with delay 0
presents the word of a crossing at ``in_lane`` to the first cycle in which
``out_lane`` carries the first word of that crossing's slot. It is the same
for every crossing, every slip and every reset, and is printed by every
bench run as ``FIGURE latency_cycles``.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Stage
     - Cycles
   * - lane word at ``in_lane`` to the top's sample of the slice outputs,
       through the aligners, the slice datapath and ``SLICE_CROSSINGS`` = 6
     - 16
   * - merge, band transfer, packer and append to the SRAM write of word 0
     - 14
   * - buffer read offset ``D`` (``BUFFER_OFFSET``)
     - 240
   * - read capture and output register
     - 2
   * - total, ``latency_cycles``
     - 272

The total is measured by the testbench in every run. The stream rows were
measured at the stream unit alone, and the first row is the difference.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (func)
     - Period (shift)
     - Domain
   * - ``core_clk``
     - 12.5 ns
     - 50 ns
     - slices, merge, packer, buffer, fast control, bridge core half
   * - ``hclk``
     - 25 ns
     - 50 ns
     - AHB slave, bridge AHB half

The clocks are asynchronous. The only crossing is the bridge, a four-phase
request and acknowledge handshake with two-flop synchronizers in
``tc_sync``. The bridge's address, write-data and read-data registers have
no reset and are loaded only when a transfer starts, so a reset of either
side never changes what the other side may still be reading.

``core_rst_n`` is asynchronous and active low. It is synchronized at the top
and reaches every core flop, in the top and in the slices, through one
further register, so that every core flop leaves reset in the same cycle.
``hresetn`` is asserted asynchronously and released on an ``hclk`` edge, as
AHB requires, so the ``hclk`` domain takes it directly. Each reset reaches
the other domain only in the bridge, and only as data through a two-flop
synchronizer, so that every flop of that domain sees it change at one edge
of its own clock. The core half samples ``hresetn`` in a synchronizer that
the core reset clears. The AHB half sees the core reset through the core
half's armed flag, which the core reset clears at once, in a synchronizer
without a reset. The ``test_mode`` multiplexer stands after the last
register of every reset path.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Reset
     - Minimum length
     - Effect of this reset alone
   * - ``core_rst_n``
     - 8 ``hclk`` cycles (200 ns in func)
     - clears the core: phase, crossing counter, aligners, gains and
       thresholds to their reset values, status, the write address and the
       buffer fill count. The AHB slave answers every transfer with ERROR
       while the core is in reset, and ends a transfer in flight so. After
       the reset, the output lanes are idle until the phase is set and
       ``D`` words have been written.
   * - ``hresetn``
     - 8 ``hclk`` cycles (200 ns in func)
     - clears the AHB slave and the bridge's AHB half, whose copy of the
       core half's armed flag has no reset and keeps following the flag.
       The core, its configuration and the stream are unchanged. A request
       that the core half has already seen completes there.

The minimum length covers two synchronizer stages of the slower clock, the
registered reset tree, and the bridge handshake, whose other half must see
the request or acknowledge fall. After its own reset, each half of the
bridge ignores the other until it has seen the other's signal low once.

In ``shift`` both clock pins carry 20 MHz, ``scan_en`` and ``test_mode`` are
1, and every clock gate is open. There are nine chains. Chains 0 to 7 are on
``core_clk`` and pass through the slices, two in each, with the top's core
flops shared among them. Chain 8 holds the ``hclk`` flops. No chain ends on a
synchronizer's first stage. Clock gates are ``sky130_fd_sc_hd__sdlclkp``
cells behind ``tc_clock_gate``. Pipeline registers that load once per
crossing are gated on the crossing phase, and configuration registers on
their write strobe.

Scan chain lengths follow the layout. In the stitched top of releases 1.0
and 1.1, chains 0 to 7 hold 2,413 or 2,414 flops (849 or 850 of the top's,
the rest in one of the slice's two chains of 1,564), 2,414 on chains 3 and
5, and chain 8 holds the 71 ``hclk`` flops. In release 1.2 the
``orbit_error`` flop stands on chain 6 between ``phase_set`` and ``bcr``, so
chain 6 holds 2,414 flops (850 of the top's) and chains 3, 5 and 6 are the
longest. Release 2.0 stitches its chains anew from its own placement, with
the ``orbit_error`` flop among the top's core flops, and so does release
2.2, whose chains 1 to 7 hold 2,423 flops and chain 0 2,422 (859 or 858 of
the top's), with 71 on chain 8.

Size and outline
----------------

The first estimate was 15,000 cells for the slice and 17,000 for the top's
own logic, about 77,000 in all. The synthesized design is larger, because
both folding stages sum up to 16 decoded values into eight 23-bit sums and
the merge's compare-exchange network is pipelined for the clock. The planned
size is therefore about 16,000 cells for the slice, about 34,000 for the
top's own logic and about 98,000 in all. Nothing is added or removed to
reach either figure.

The slice's 50% utilization is the placement density of its synthesized
netlist, with the scan flops swapped in and before any buffer is added:
cell area over the rows that the well taps leave free, at the floorplan. The
core is whole rows and sites, so the figure may miss 50% by what one row and
one site column change it by (0.26 points). The routed figure, with the
clock tree, repairs, taps and spare cells, is reported beside it.

From release 1.1 both levels also hold spare cells for changes in metal
only: 16 groups of 15 cells in each slice and 50 in the top (240 and 750
cells). They are added by the layout and are not part of the synthesized
netlist, the planned size or the slice's 50%. The floorplan document gives
their places.

The top's die is at most 4.4 mm². The floorplan document derives its size
from the slices, the SRAMs, the band, the top region and the channels. The
slices stand in a 2 x 2 grid at the west end with the merge in the band
between their rows, and the SRAMs in a north-east and a south-east pair
with the top's own logic between them, level with the band. ``core_clk``
enters at the southwest corner and reaches the slices through an H-tree
with one tap a slice, and the top's own registers and the SRAMs through a
branch that is balanced to the slices' registers. Every flop and macro
clock pin is reached within 6.0 ns at ss_100C_1v60, the core flops lie
within 0.7 ns of each other and the taps within 0.15 ns.

RTL freeze
----------

The RTL was frozen at the commit that first took both levels through
routing and a whole sign-off run (the top's run top-7). Every later change
to ``rtl/`` names its reason in its commit message: a sign-off or flow
report, a review finding, or a failing test.

Release 1.2
-----------

Release 1.2 changes the top's function in metal only, on release 1.1's
routed top and with its spare cells. The slice does not change. At the tag
``v1.2.1``, ``rtl/`` is release 1.1's and the RTL change is the patch
``eco/release_1_2.patch``, which the build applies to a copy of ``rtl/`` for
the patched top's simulation, synthesis and sign-off. The model and the
testbench serve every release, and the testbench is told the release by its
layout revision (see Testbench). Two registers of :doc:`interface` change:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Register
     - Release 1.1
     - Release 1.2
   * - STATUS bit 3
     - reads 0
     - ``orbit_error``, sticky and W1C
   * - ID
     - 0x7C010100
     - 0x7C010101, with the layout revision in bits 7:0

``orbit_error`` is set as described under fast control, in the core cycle
after the one in which ``fast_bcr`` is high. A set wins over a clear in the
same cycle, a write of 1 to bit 3 clears it and leaves ``bcr_error``, and a
write of 1 to bit 1 clears ``bcr_error`` alone. A core reset clears it, and
``hresetn`` alone leaves it.

Release 2.0
-----------

Release 2.0 is an all-layer release of both levels with release 1.2's
function. ``rtl/`` holds release 1.1's RTL with release 1.2's change folded
in, and nothing else in the function changes. Every layer is built anew
from it. The layout keeps release 1.1's spare cells, clocks each group's
spare flops through the group's own clock gate, and takes back the clock
and repair power that the spares cost in release 1.1. The outline, the
clock taps, the supply feed points and every limit stay as in release 1.1.
The layout is described in :doc:`floorplan`.

The layout revision in ID bits 7:0 tells the releases apart, and bits 31:8
keep 0x7C0101:

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Release
     - Layout revision
     - ID
   * - 1.0 and 1.1
     - 0x00
     - 0x7C010100
   * - 1.2
     - 0x01
     - 0x7C010101
   * - 2.0 to 2.1
     - 0x02
     - 0x7C010102
   * - 2.2
     - 0x03
     - 0x7C010103

Release 2.0.1 keeps release 2.0's layout and function, and with them its
layout revision; it adds checks and documents only. Releases 2.0.2 and 2.1
keep that layout too.

Release 2.2
-----------

Release 2.2 mends four faults of the top's function and lays the top out
anew. The events in flight at a counter restart keep their numbers (Event
numbering and validity), the packer's limits follow the frames before event
2's (Packer and frame), and each reset reaches the other clock only as data
through a synchronizer (Clocks, resets and modes), which moves the start of
the ERROR after a core reset by two ``hclk`` edges (:doc:`interface`,
Requests that meet). The slice does not change and keeps release 2.0's
layout. The top's outline, clock taps, supply feed points, spare cells and
every limit stay as in release 2.0.

Releases 1.1 and 1.2 are rebuilt from the tag ``v1.2.1``, whose testbench
is the locked one. There ``make signoff`` rebuilds release 1.1's layout and
patches it into release 1.2's, and ``make signoff-1.1`` signs off release
1.1's own top.

Testbench
---------

The testbench (``tb/tc_top_tb.sv`` with the files it includes) serves every
release without a change of its code. Each run takes its settings as
plusargs:

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Plusarg
     - Default
     - Setting
   * - ``+test=NAME``
     - ``workload``
     - the test to run
   * - ``+case=NAME``
     - the test's name
     - the case, a folder in the cases folder
   * - ``+revision=HH``
     - none
     - the layout revision of the design under test (ID bits 7:0), one or
       two hex digits
   * - ``+period_ns=T``, ``+hclk_ns=T``, ``+hclk_phase_ns=T``
     - 12.5, 25.09, 3.3
     - ``core_clk`` and ``hclk`` periods and the ``hclk`` offset
   * - ``+cases=DIR``, ``+watchdog_us=N``
     - ``tests/cases``, 3000
     - case folder and run time limit

A run without a revision, or with one that is not one or two hex digits,
prints an ERROR line that names the setting and ends with BENCH FAIL. Each
design in ``designs/`` gives the revision in every run:

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Design
     - RTL
     - Revision
   * - ``tc_top``
     - ``rtl/``, release 2.0
     - 02
   * - ``tc_slice``
     - ``rtl/``, release 2.0
     - 02

Both have the same twelve runs, and ``make sim-bench`` runs them on
``rtl/`` at 02.

Every run applies the same stimulus at every revision. Only the outcome that
a check expects depends on the revision, and it follows :doc:`interface`:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Check (run)
     - At 0x00
     - From 0x01
   * - ID, after each reset and in ``ahb`` (every run)
     - 0x7C010100
     - 0x7C0101 with the revision in bits 7:0
   * - first ``fast_bcr`` after a core reset, and an on-time ``fast_bcr``
       in crossing 0 of the third orbit (``event_count``)
     - no flag set
     - no flag set
   * - ``fast_bcr`` in the second cycle of a crossing (``relock``,
       ``skew``)
     - ``bcr_error`` set
     - ``bcr_error`` set, bit 3 stays 0
   * - ``fast_bcr`` in the first cycle of a crossing with the counter away
       from 0, twice (``relock``)
     - bit 3 stays 0
     - ``orbit_error`` set
   * - write of ones to every bit but 1 and 3 (``relock``)
     - ``bcr_error`` kept
     - both kept
   * - write of 1 to bit 3 (``relock``)
     - bit 3 stays 0, ``bcr_error`` kept
     - ``orbit_error`` cleared, ``bcr_error`` kept
   * - ``hresetn`` alone with both flags set, then a write of 1 to bit 1
       (``relock``)
     - ``bcr_error`` kept, then cleared
     - both kept, then ``bcr_error`` cleared alone
   * - one write clearing both flags while ``fast_bcr`` sets ``bcr_error``
       and then ``orbit_error``, in 12 attempts a cycle apart (``relock``)
     - no flag, then ``bcr_error`` in every later attempt
     - no flag, then ``orbit_error`` alone in exactly one attempt, then
       both in every later attempt
   * - core reset after the clear attempts (``relock``)
     - ``bcr_error`` cleared
     - both flags cleared

The testbench checks that each first-cycle ``fast_bcr`` of this stimulus
finds the crossing counter away from 0, and fails otherwise. ``make
check-guards-bad`` sees that check fail on a copy of the testbench whose
first-cycle ``fast_bcr`` lands on crossing 0, and the clear attempts'
check of the other STATUS bits fail on a copy of the RTL that reads bit 4
as set whenever both flags are set. Note that at
0x00 the clear attempts show only where the clear lands against the
``bcr_error`` set, not whether the set wins in the cycle in which they
meet, because the cycle in which a write lands is not specified. From 0x01
the attempt with ``orbit_error`` alone marks that cycle, and the test then
holds both flags to their rule.

Only the RTL's own revision passes. At any other revision a design fails on
ID, and at a revision without ``orbit_error`` (0x00) it also fails on STATUS
bit 3. ``make check`` runs the ``relock`` test, the shortest that reaches
both checks, on four bad inputs in the simulator
(``make check-revision-bad``). Each must end with BENCH FAIL and an ERROR
line that holds the text below:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - ERROR line holds
   * - ``rtl/`` at revision 01
     - ``ID reads 0x7c010103``
   * - ``rtl/`` at revision 00
     - ``ID reads 0x7c010103``, and a later one
       ``(differs in bit 3 orbit_error)``
   * - ``rtl/`` with no revision
     - ``no layout revision given``
   * - ``rtl/`` at revision ``1x``
     - ``is not a layout revision``

Two more checks stand beside the testbench. The stream bench
(``tests/benches/tc_top_stream_tb.sv``, an extra bench of the top's
sign-off configuration, run in the simulator by ``make sim-stream``)
follows the output stream frame by frame across restarts of the crossing
counter (run ``restart``) and CONTROL writes that lower or raise the offset
by 1 to 3 (``step_1`` to ``step_3``, and ``wrap`` at natural orbit wraps).
It checks every frame's number against its own count, its cell count
against the packer's limit rule taken from the next two frames, ``resync``
and offset 0 on every frame of event 2, and in ``restart`` the frame's cells
against the transmitted event. An edge checker (``tests/checks/``), bound
in every run of the testbench in the simulator, fails a run in which the
core half's copy of ``hresetn`` changes between ``core_clk`` edges or the
AHB half's copy of the core's readiness between ``hclk`` edges, while
``test_mode`` and the domain's own reset are inactive. ``make
check-stream-bad`` and ``make check-reset-edges-bad`` see each fail on
release 2.1's rules, rebuilt from the current files.
