Interface
=========

This chapter gives everything that is seen at the ports of ``tc_top`` and
in its registers. The formats of lane words, codes and frames are those of
:doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Edge
     - Function
   * - ``core_clk``
     - in
     - west
     - core clock, 80 MHz, entering at the southwest corner
   * - ``core_rst_n``
     - in
     - west
     - core reset, asynchronous, active low
   * - ``in_lane[383:0]``
     - in
     - west
     - lane ``j`` in bits ``32j+31:32j``, changing at crossing boundaries,
       valid in the second cycle of each crossing
   * - ``fast_bcr``
     - in
     - west
     - bunch-crossing reset, high for one cycle, the first cycle of crossing 0
   * - ``out_lane[127:0]``
     - out
     - east
     - lane ``k`` in bits ``16k+15:16k``, carrying stream word bits
       ``16k+15:16k``, one stream word every core cycle; the idle word is zero
   * - ``hclk``, ``hresetn``
     - in
     - south
     - AHB clock (40 MHz) and reset
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``,
       ``hready``
     - in
     - south
     - AHB-Lite slave inputs; ``hburst`` and ``hprot`` are not used
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - south
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``, ``scan_in[8:0]``
     - in
     - south
     - scan controls and chain inputs; all 0 in functional mode
   * - ``scan_out[8:0]``
     - out
     - south
     - chain outputs

AHB-Lite slave
--------------

The slave takes a transfer when ``hsel`` and ``hready`` are high and
``htrans`` is NONSEQ or SEQ. IDLE and BUSY transfers get a zero-wait OKAY
response and have no effect. Every accepted transfer to a register is carried
into the core domain by the bridge, and the slave holds ``hreadyout`` low
until the bridge's handshake has finished. An accepted transfer takes 9
``hclk`` cycles from its address phase to the end of its data phase, and the
first one after ``hresetn`` takes 10. A
transfer is answered with a two-cycle ERROR response, and has no effect, when:

- its address is not in the register map;
- it is a write of a size other than a word, or any access of more than a
  word;
- its address is not aligned to its size;
- the core domain is in reset or has not yet been seen ready since its
  reset. The core half's ready flag is cleared at once by the core reset and
  reaches ``hclk`` through a synchronizer, so transfers are refused for 4 to 5
  ``hclk`` cycles after ``core_rst_n`` rises.
  A transfer in flight when the core reset asserts ends with ERROR too, and
  any write that the core had already taken may have happened.

Reads of a byte or halfword return the whole register on ``hrdata``, and the
master takes its byte lanes. ``hrdata`` is zero outside a read's data phase.
Bits not listed in a register read as zero and are ignored on writes.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 10 48

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x7C010100
     - constant identification word
   * - 0x004
     - CONTROL
     - RW
     - 0
     - [1:0] lane offset ``OFFSET``
   * - 0x008
     - STATUS
     - RO, W1C
     - 0
     - [0] phase set (RO), [1] ``bcr_error`` (W1C), [2] buffer ready: ``D``
       words written since the core reset (RO)
   * - 0x00C
     - EVENT_COUNT
     - RO
     - 0
     - [31:0] frames written since the phase was set, wrapping
   * - 0x040 + 4s
     - LANE_STATUS\ *s*
     - RO, W1C
     - 0
     - slice ``s`` (0 to 3), its lanes ``i`` = 0 to 2 (lane ``3s+i``):
       [i] locked (RO), [3+i] delay error (W1C), [7+2i:6+2i] delay (RO),
       [16+5i:12+5i] slip (RO)
   * - 0x400 + 4a
     - GAIN\ *a*
     - RW
     - 0x100
     - cell ``a`` (0 to 47): [9:0] gain
   * - 0x600 + 4a
     - THRESHOLD\ *a*
     - RW
     - 0
     - cell ``a`` (0 to 47): [8:0] threshold

All registers live in the core domain, so a core reset returns them to their
reset values and an ``hresetn`` alone leaves them unchanged.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - write to GAIN or THRESHOLD while events use it
     - The new value applies to every event whose calibration (gain) or
       threshold stage comes after the core cycle in which the write lands;
       for the event in that stage at that cycle the order is free. Other
       cells are unchanged.
   * - read of EVENT_COUNT while it counts
     - returns the count at the core cycle in which the bridge reads it; the
       order against a frame written in that cycle is free
   * - write of 1 to a W1C bit in the cycle in which its event recurs
     - the bit stays set (the event wins)
   * - write to CONTROL while events flow
     - the new offset reaches the aligners and the event numbering in the
       same crossing. Raising the offset by 1 repeats one event number and
       lowering it by 1 skips one, both visible in the frame headers. Every
       lane then reports a delay error, which software clears.
   * - write to ID, or to a read-only field
     - OKAY and no effect
   * - ``fast_bcr`` in the second cycle of a crossing
     - ignored apart from setting ``bcr_error``; phase, crossing counter and
       stream are unchanged
   * - ``fast_bcr`` during a core reset
     - ignored
   * - transfer while the core is in reset
     - ERROR, no effect
   * - core reset during a transfer
     - ERROR; a write that the core half had taken before the reset may
       have happened, and is then cleared by the reset
   * - ``hresetn`` during a transfer
     - the master is in reset too. A request that the core half has already
       seen completes in the core; no partial address or data is used
   * - transfer in the first ``hclk`` cycle after ``hresetn`` rises
     - accepted and carried out normally

Output stream
-------------

``out_lane`` carries one 128-bit stream word in every core cycle. The first
word of the slot of event ``E`` appears a fixed number of cycles (the
latency) after a lane with delay 0 presented the word of that crossing. The
receiver finds the frame of event 2 of every orbit at offset 0 of its slot,
and each following frame from the cell count ``N`` in the header.
