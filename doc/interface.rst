Interface
=========

``tc_top`` has three interfaces. The lanes, fast control and output lanes run
on ``core_clk``, the AHB-Lite slave for configuration and status runs on
``hclk``, and the scan ports serve test. The two clocks are asynchronous, and
the only path between them is the bridge behind the AHB slave. The formats
of lane words, codes and frames are those of :doc:`specification`.

Ports
-----

The core clock and reset, the input lanes and fast control are on the west
edge, the output lanes on the east edge, and the AHB and scan ports on the
south edge. The inputs are:

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Port
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - 1
     - clock
     - core clock, 80 MHz (12.5 ns) in function and 20 MHz in shift,
       entering at the southwest corner
   * - ``core_rst_n``
     - 1
     - asynchronous
     - core reset, active low, synchronized inside the block
   * - ``in_lane[383:0]``
     - 384
     - ``core_clk``
     - lane ``j`` in bits ``32j+31:32j``, and lanes ``3s`` to ``3s+2`` go to
       slice ``s``. A word changes only at a crossing boundary and is
       sampled in the second cycle of the crossing.
   * - ``fast_bcr``
     - 1
     - ``core_clk``
     - bunch-crossing reset, high for one cycle, the first cycle of
       crossing 0
   * - ``hclk``
     - 1
     - clock
     - AHB clock, 40 MHz (25 ns) in function and 20 MHz in shift
   * - ``hresetn``
     - 1
     - ``hclk``
     - AHB reset, active low, asserted asynchronously and released on an
       ``hclk`` edge
   * - ``hsel``
     - 1
     - ``hclk``
     - slave select
   * - ``haddr[11:0]``
     - 12
     - ``hclk``
     - byte address in the slave's 4 KB window
   * - ``htrans[1:0]``
     - 2
     - ``hclk``
     - transfer type. Only bit 1 is used, so SEQ acts as NONSEQ and BUSY as
       IDLE.
   * - ``hwrite``
     - 1
     - ``hclk``
     - high for a write
   * - ``hsize[2:0]``
     - 3
     - ``hclk``
     - transfer size
   * - ``hburst[2:0]``, ``hprot[3:0]``
     - 3, 4
     - ``hclk``
     - not used
   * - ``hwdata[31:0]``
     - 32
     - ``hclk``
     - write data. Bits 31:10 are not used, because no register field is
       wider than 10 bits.
   * - ``hready``
     - 1
     - ``hclk``
     - bus ready, high when the transfer in its data phase on the bus ends
   * - ``scan_en``
     - 1
     - static
     - scan shift enable, which also opens every clock gate. 0 in function,
       1 in shift.
   * - ``test_mode``
     - 1
     - static
     - takes ``core_rst_n`` and ``hresetn`` past their reset registers
       straight to the flops. 0 in function, 1 in shift.
   * - ``scan_in[7:0]``
     - 8
     - ``core_clk``
     - inputs of chains 0 to 7
   * - ``scan_in[8]``
     - 1
     - ``hclk``
     - input of chain 8

The outputs are listed below, with the value that each takes while the
reset of its domain is asserted. ``out_lane`` is cleared as soon as
``core_rst_n`` falls, and the AHB outputs as soon as ``hresetn`` falls.

.. list-table::
   :header-rows: 1
   :widths: 20 8 12 12 48

   * - Port
     - Width
     - Clock
     - Reset
     - Function
   * - ``out_lane[127:0]``
     - 128
     - ``core_clk``
     - 0
     - lane ``k`` in bits ``16k+15:16k``, carrying stream word bits
       ``16k+15:16k``, one stream word every core cycle. The idle word is
       zero.
   * - ``hreadyout``
     - 1
     - ``hclk``
     - 1
     - low while the slave holds a transfer
   * - ``hresp``
     - 1
     - ``hclk``
     - 0 (OKAY)
     - high in both cycles of an ERROR response
   * - ``hrdata[31:0]``
     - 32
     - ``hclk``
     - 0
     - read data, zero except in the last cycle of a read that ends with
       OKAY
   * - ``scan_out[7:0]``
     - 8
     - ``core_clk``
     - not defined
     - outputs of chains 0 to 7
   * - ``scan_out[8]``
     - 1
     - ``hclk``
     - not defined
     - output of chain 8

Each ``scan_out`` bit is driven by the last flop of its chain, which is
chosen when the chains are stitched in the layout, so its value in function
and under reset is that flop's. The RTL ties ``scan_out`` to 0.

AHB-Lite slave
--------------

The slave takes a transfer at the end of its address phase when ``hsel``,
``hready`` and ``htrans[1]`` are high and its own ``hreadyout`` is high. A
transfer that it takes to a register is carried into the core domain by the
bridge, and ``hreadyout`` stays low until the bridge's four-phase handshake
has ended. The slave therefore holds one transfer at a time. The address
phase of the next transfer waits on the bus meanwhile and is taken in the
last cycle of the current data phase. A burst of any kind is taken as a
sequence of single transfers, each with its own wait states.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 24

   * - Transfer
     - Response
     - Wait states
     - Effect
   * - IDLE or BUSY, or ``hsel`` low
     - OKAY
     - 0
     - none
   * - register access whose address phase ends two or more ``hclk``
       cycles after the previous register access ended
     - OKAY
     - 7
     - carried out
   * - register access whose address phase ends one ``hclk`` cycle after
       the previous register access ended
     - OKAY
     - 8
     - carried out
   * - register access back to back, its address phase ending with the
       previous register access
     - OKAY
     - 9
     - carried out
   * - register access whose address phase ends at the first ``hclk`` edge
       after ``hresetn`` rises
     - OKAY
     - 8
     - carried out
   * - address not in the register map
     - ERROR
     - 1
     - none
   * - write of a byte or halfword, or any transfer larger than a word
     - ERROR
     - 1
     - none
   * - address not aligned to the transfer size
     - ERROR
     - 1
     - none
   * - any transfer whose address phase ends from the third ``hclk``
       edge after ``core_rst_n`` falls until the bridge has seen the core
       ready after its reset
     - ERROR
     - 1
     - none

The counts are those of the functional clocks. A back-to-back transfer
waits longer because the bridge must first see the previous acknowledge
fall, and the first transfer after ``hresetn`` waits one cycle more because
the acknowledge synchronizer leaves reset at 1. As the phase between the
asynchronous clocks drifts, a count can be one fewer (8 instead of 9 back
to back, for example), never more, so a master waits on ``hreadyout``
alone.

An ERROR response takes two cycles, the first with ``hreadyout`` low and the
second with it high, and ``hresp`` is high in both. The slave can take a new
address phase in the second cycle, as AHB-Lite allows, so a master that
cancels its next transfer after an ERROR drives IDLE there. ``hresp`` is low
during every wait state of an OKAY transfer.

A read of a byte or halfword returns the whole register on ``hrdata``, and
the master takes its byte lanes. Bits that a register does not list read as
zero and are ignored on writes.

Register map
------------

The slave decodes the word address ``haddr[11:2]``, so each register takes
the four bytes from its address. Every word from 0x000 to 0xFFF that the
table below does not list is unmapped.

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 14 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x7C010103
     - identification, below
   * - 0x004
     - CONTROL
     - RW
     - 0x00000000
     - [1:0] lane offset ``OFFSET``
   * - 0x008
     - STATUS
     - RO, W1C
     - 0x00000000
     - block status, below
   * - 0x00C
     - EVENT_COUNT
     - RO
     - 0x00000000
     - [31:0] frames written since the core reset, wrapping at 2\ :sup:`32`
   * - 0x040 + 4s
     - LANE_STATUS\ *s*
     - RO, W1C
     - 0x00000000
     - the lanes of slice ``s`` (0 to 3), below
   * - 0x400 + 4a
     - GAIN\ *a*
     - RW
     - 0x00000100
     - cell ``a`` (0 to 47), [9:0] gain
   * - 0x600 + 4a
     - THRESHOLD\ *a*
     - RW
     - 0x00000000
     - cell ``a`` (0 to 47), [8:0] threshold

ID is constant. Its low byte is the layout revision, by which software can
tell a chip of release 1.2 or later, which has ``orbit_error``, from one of
release 1.0 or 1.1, which reads ID as 0x7C010100.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bits
     - Field
     - Value
   * - 31:8
     - design identifier
     - 0x7C0101 in every release
   * - 7:0
     - layout revision
     - 0x00 in releases 1.0 and 1.1, 0x01 in release 1.2, 0x02 in
       releases 2.0 to 2.1, 0x03 from release 2.2

STATUS holds four flags:

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 62

   * - Bit
     - Field
     - Access
     - Set by
   * - 0
     - phase set
     - RO
     - the first ``fast_bcr`` after a core reset
   * - 1
     - ``bcr_error``
     - W1C
     - a ``fast_bcr`` in the second cycle of a crossing
   * - 2
     - buffer ready
     - RO
     - the write of word ``D - 1`` (``D`` = 240) into the buffer after the
       core reset
   * - 3
     - ``orbit_error``
     - W1C
     - from release 1.2, a ``fast_bcr`` in the first cycle of a crossing
       that finds the crossing counter at another value than 0. It reads 0
       in releases 1.0 and 1.1.

``bcr_error`` and ``orbit_error`` are sticky. Each is set in the core cycle
after the one in which ``fast_bcr`` is high, and a set wins over a clear in
the same cycle. The first ``fast_bcr`` after a core reset finds the crossing
counter at its reset value 0 and sets neither flag. Held high for two
cycles, it sets the phase in its first cycle, and its second cycle, which
is then the second cycle of crossing 0, sets ``bcr_error``. A later
``fast_bcr`` in the second cycle of a crossing sets ``bcr_error`` alone, and
one held high for two cycles from the first cycle of a crossing sets both
when the counter is not at 0.

LANE_STATUS\ *s* holds the state of lane ``i`` (0 to 2) of slice ``s``,
which is lane ``3s+i``. The fields are those of the lane aligner in
:doc:`specification`.

.. list-table::
   :header-rows: 1
   :widths: 20 20 12 48

   * - Bits
     - Field
     - Access
     - Content
   * - ``i``
     - locked
     - RO
     - 1 while the lane is locked
   * - ``3+i``
     - delay error
     - W1C
     - sticky, set when a locked lane finds a different delay
   * - ``7+2i:6+2i``
     - delay
     - RO
     - the lane's delay in crossings
   * - ``16+5i:12+5i``
     - slip
     - RO
     - the lane's bit slip

Every register is held in the ``core_clk`` domain and acts there. A core
reset returns them all to their reset values, and ``hresetn`` alone leaves
them unchanged. The AHB slave and the bridge hold no state that software
can see. A read has no side effect. Writes act as follows:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Register
     - Effect of a write
   * - CONTROL
     - The offset goes to the aligners of every slice and to the event
       numbering, which take it in the same crossing (see below).
   * - STATUS
     - A 1 in bit 1 clears ``bcr_error`` and, from release 1.2, a 1 in bit
       3 clears ``orbit_error``. Each leaves the other flag as it is. Bits
       0 and 2 are ignored.
   * - LANE_STATUS\ *s*
     - A 1 in bit ``3+i`` clears the delay error of lane ``i``. The other
       bits are ignored.
   * - GAIN\ *a*, THRESHOLD\ *a*
     - The value applies to cell ``a`` from the core cycle in which the
       write lands.
   * - ID, EVENT_COUNT
     - OKAY and no effect

A write has reached its register, and the slices' copy of the offset,
before the bridge acknowledges it, so by the time the OKAY response ends a
later read returns the new value. A read takes all bits of its register in
one core cycle, so the value is coherent across the register's width.

Requests that meet
------------------

The last column names the bench run (``+test=NAME``) that checks the
outcome, where one does. Each run checks the outcome of the release that
its layout revision names (see the testbench in :doc:`specification`).

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Case
     - Outcome
     - Bench run
   * - two transfers to one register, back to back
     - They reach the core in bus order, the second after the first's
       handshake has ended. A read after a write returns the written value,
       and of two writes the second stays.
     - ``ahb`` (read after write of GAIN5, bursts of writes then reads,
       write and halfword read pairs)
   * - a transfer presented while one is outstanding
     - It waits on the bus while ``hreadyout`` is low and is taken in the
       last cycle of the outstanding data phase. It never overtakes, and
       the bridge never holds two.
     - ``ahb`` (bursts with BUSY beats and back-to-back bursts)
   * - read of EVENT_COUNT while it counts
     - All 32 bits come from the core cycle in which the bridge takes the
       read data, so the value is coherent. Whether a frame written in
       about that cycle is counted is free.
     - ``workload`` (value in range and growing between two reads)
   * - read of STATUS or LANE_STATUS\ *s* while a flag or a lane changes
     - The register is taken whole in one core cycle, so its fields agree
       with each other. The order against the change is free.
     -
   * - write of GAIN or THRESHOLD while events use it
     - The new value applies to every event whose calibration (gain) or
       threshold stage comes after the core cycle in which the write lands.
       For the event in that stage in that cycle the order is free. Other
       cells are unchanged.
     - ``ahb`` (two gain writes while events flow, stream and configuration
       checked)
   * - write of 1 to a W1C bit in the cycle in which its event recurs
     - The bit stays set (the event wins).
     - ``relock`` (``orbit_error`` and ``bcr_error`` cleared together
       while ``fast_bcr`` sets them in turn, in each cycle around the
       clear). At layout revision 0x00, without ``orbit_error``, the run
       cannot find the clear's cycle and checks only that the outcome
       changes once, from no flag to ``bcr_error`` kept.
   * - write to CONTROL while events flow
     - The new offset reaches the aligners and the event numbering in the
       same crossing. Raising the offset by 1 repeats one event number, with
       the same cells, and lowering it by 1 skips one, both visible in the
       frame headers. Every locked lane then reports a delay error, which
       software clears. The frame of event 2 stays at offset 0.
     - stream bench (``tests/benches/``) runs ``step_1`` to ``step_3``
       and ``wrap`` (every step from -3 to +3, swept over the crossings
       around event 2)
   * - the offset broadcast and a slice access on the configuration bus
     - They never meet. The broadcast follows the CONTROL write within two
       core cycles, before the bridge can start another access.
     -
   * - SRAM write and read
     - They never meet on one word, because the read address stays 240
       words behind the write address.
     -
   * - ``fast_bcr`` in the second cycle of a crossing
     - Ignored apart from setting ``bcr_error``. Phase, crossing counter and
       stream are unchanged. A ``fast_bcr`` held high for two cycles sets
       ``bcr_error`` in the same way.
     - ``skew`` (stream, latency and STATUS checked, flag cleared)
   * - ``fast_bcr`` in the first cycle of a crossing other than crossing 0
     - The crossing counter restarts at 0. The events still in the slices
       keep their numbers. From release 1.2 it also sets ``orbit_error``.
       A ``fast_bcr`` in crossing 0 sets nothing.
     - ``relock`` (``orbit_error`` set, cleared alone, kept by
       ``hresetn`` and cleared by a core reset, or bit 3 left at 0 before
       release 1.2), ``event_count`` (no flag after a ``fast_bcr`` in
       crossing 0 of the third orbit) and the stream bench's ``restart``
       (frame numbers and cells across 18 restarts)
   * - ``fast_bcr`` during a core reset, or before the core has left it
     - Ignored. The core leaves reset at the third ``core_clk`` edge after
       ``core_rst_n`` rises, and the first ``fast_bcr`` after that sets the
       phase.
     - ``reset_core`` (``fast_bcr`` inside the reset, then a fresh case)
   * - transfer while the core is in reset
     - ERROR, no effect.
     - ``reset_core`` (read of ID and write of GAIN1 during the reset)
   * - core reset during a transfer
     - ERROR, starting at the third ``hclk`` edge after ``core_rst_n``
       falls (the fourth where the bridge's synchronizer takes the fall an
       edge late), unless the data phase ends before it. A transfer whose
       address phase ends at the first or second of those edges is taken
       and ends so. A write that the core had started may have happened,
       and the reset then clears it. A read that ends with OKAY returns the
       value from before the reset.
     - ``reset_core`` (reset started in each of 12 ``hclk`` cycles of a
       write and of a read, registers at reset values afterwards)
   * - transfer in the first ``hclk`` cycle after ``core_rst_n`` rises
     - ERROR, no effect. Counted by the ``hclk`` edge at which the address
       phase ends, a transfer gets ERROR at the first to fourth edge after
       ``core_rst_n`` rises and either response at the fifth and the sixth
       (the sixth only where the armed flag meets an ``hclk`` edge in the
       synchronizer), and is taken from the seventh. Software can read ID
       until it answers OKAY.
     - ``reset_core`` (a write across the release is refused with no
       effect or done, either accepted)
   * - ``hresetn`` during a transfer
     - The master is in reset too. The core half sees ``hresetn`` fall two
       or three ``core_clk`` edges late. A request that it has seen by then
       starts, or has started, and completes in the core with the address
       and data held since the request rose. One that it has not seen is
       dropped. No partial address or data is used.
     - ``reset_ahb`` (reset started in each of 12 ``hclk`` cycles of a
       write and of a read, other registers and the stream unchanged)
   * - transfer presented while ``hresetn`` is low
     - Not taken and no effect. The slave drives ``hreadyout`` 1, OKAY and
       ``hrdata`` 0.
     -
   * - transfer in the first ``hclk`` cycle after ``hresetn`` rises
     - Taken and carried out normally, with one more wait state.
     - ``reset_ahb`` (a write and a read there, and a read of CONTROL)
   * - both resets together
     - Each acts as alone. In either order of release, transfers are
       refused until the core half has been seen ready after
       ``core_rst_n`` rises.
     - every run (both resets at their minimum length, then ID read until
       OKAY)

The AHB master model of the bench also checks in every run that an ERROR
response takes two cycles, that IDLE and BUSY get a zero-wait OKAY, that
``hrdata`` is zero outside a read's data phase, and that ``hreadyout`` and
``hresp`` are never unknown after reset.

Output stream
-------------

``out_lane`` carries one 128-bit stream word in every core cycle. The first
word of the slot of event ``E`` appears a fixed number of cycles (the
latency) after a lane with delay 0 presented the word of that crossing.
After a core reset the lanes carry the idle word until the phase is set and
``D`` words have been written. The receiver finds the frame of event 2 of
every orbit at offset 0 of its slot, and each following frame from the cell
count ``N`` in the header. A CONTROL write or a ``fast_bcr`` that changes
the numbering keeps the frame of event 2 at offset 0, and where a CONTROL
write skips event 2 the receiver resynchronizes in the next orbit
(:doc:`specification`, Packer and frame).

Slice datapath ports
--------------------

The slice ``tc_slice`` is a partition of its own, placed four times. Its
datapath ports run on ``core_clk`` and are listed below as the top drives
and connects them. Cycles are counted from the first cycle of
the crossing ``c`` in which an event leaves the aligners, which is cycle 0.
In that crossing the slice samples ``P(c)``, and a lane with delay 0 and
slip 0 presents the event's word on ``lane`` in the crossing before
(:doc:`specification`, Lane aligner).

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Bits
     - In/out
     - Content and timing
   * - ``lane``
     - 96
     - in
     - lane ``i`` of the slice in bits ``32i+31:32i``, from ``in_lane``
       bits ``96s+95:96s`` of slice ``s``
   * - ``bx_phase``
     - 1
     - in
     - high in the second cycle of every crossing from the first accepted
       ``fast_bcr`` on
   * - ``bcr``
     - 1
     - in
     - high with ``bx_phase`` in crossing 0
   * - ``slice_id``
     - 2
     - in
     - the slice's number ``s``, constant
   * - ``rank_addr``
     - 48
     - out
     - the address of rank ``i`` in bits ``6i+5:6i``, with rank 0 the
       best, in cycles 12 and 13
   * - ``rank_code``
     - 72
     - out
     - the code of rank ``i`` in bits ``9i+8:9i``, in cycles 12 and 13
   * - ``rank_fault``
     - 1
     - out
     - high when a lane of the slice was not locked for the event, in
       cycles 12 and 13
   * - ``coarse_sum``
     - 46
     - out
     - the sums of region ``s``, the low half (rows 0 and 1) in bits 22:0
       and the high half in bits 45:23, in cycles 12 and 13
   * - ``vert_out_sum``, ``horiz_out_sum``
     - 42
     - out
     - the partial sums of the slice's last column, rows 0 and 1 in bits
       20:0 and rows 2 and 3 in bits 41:21, in cycles 10 and 11. Both
       carry the same flop.
   * - ``vert_in_sum``, ``horiz_in_sum``
     - 42
     - in
     - the partial sums of slice ``s - 1`` in the same layout, sampled in
       cycle 10 of the same event, on ``horiz_in_sum`` for an even
       ``slice_id`` and on ``vert_in_sum`` for an odd one. The other is
       not used.

The edge-sum inputs take the previous slice's outputs of the same event, so
the ports connect directly.

Slice configuration bus
-----------------------

The top reaches the slice's registers over the configuration bus
``cfg_*``. The top drives the bus from registers; the slice answers from a
register.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Port
     - Bits
     - Function
   * - ``cfg_wr``
     - 1
     - high for one cycle for each write
   * - ``cfg_rd``
     - 1
     - high for one cycle for each read; never with ``cfg_wr``
   * - ``cfg_addr``
     - 8
     - register address, taken in a cycle with ``cfg_wr`` or ``cfg_rd``
   * - ``cfg_wdata``
     - 10
     - write data, taken with ``cfg_wr``
   * - ``cfg_rdata``
     - 32
     - read data

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Address
     - Register
     - Read and write
   * - 0x00 + ``a``, ``a`` from 0 to 47
     - gain of cell ``a``
     - 10 bits, 0x100 after reset; the slice whose cells hold ``a``
       (``12 * slice_id`` to ``12 * slice_id + 11``) answers
   * - 0x40 + ``a``
     - threshold of cell ``a``
     - 9 bits, 0 after reset; as the gain
   * - 0x80 + ``s``
     - lane status of slice ``s``
     - read: ``{slip, delay, delay_error, locked}`` of the slice's three
       lanes, lane 0 in the low bit of each field (27 bits); a write clears
       the delay error of lane ``i`` where ``cfg_wdata`` bit ``i`` is 1
   * - 0x84
     - lane offset
     - 2 bits, 0 after reset, written in every slice; only slice 0 answers
       a read, and the other slices read 0

Rising edges are counted from the one that ends the cycle in which
``cfg_wr`` or ``cfg_rd`` is high, which is the first. A write takes effect
at the second edge. After a read, ``cfg_rdata`` holds the addressed
register's value from the second edge on, as it stood in the cycle after
the one with ``cfg_rd``, and keeps it until the same point of the next
read, whatever writes come between. A read of an address that the slice
does not hold gives 0. ``cfg_rdata`` is 0 after a reset. The top ORs the four slices' ``cfg_rdata`` and samples it once for
each read.
