RFI canceller interface
=======================

The block has a sample input from the down-converter, a residual output to
the event buffer, an APB4 slave for control, and scan ports. This document
gives what is seen at the ports and registers. The behaviour behind them is in
the RFI canceller specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 120 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - input sample valid
   * - ``in_i``, ``in_q``
     - in
     - 14 each
     - ``clk``
     - input sample, two's complement
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - residual valid
   * - ``out_i``, ``out_q``
     - out
     - 14 each
     - ``clk``
     - residual, two's complement, held while ``out_valid`` is low
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB4 control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``pclk``
     - write byte strobes
   * - ``apb_pprot``
     - in
     - 3
     - ``pclk``
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, zero when not reading
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     - transfer end and error
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - 0 in function, 1 in scan shift
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - chains 0 to 6 on ``clk``, 7 on ``pclk``
     - scan chains

Samples
-------

A sample is accepted when ``in_valid`` is high and the previous accepted
sample was not in the cycle before. A sample in the cycle right after an
accepted one is dropped and sets ``STATUS.CADENCE_ERROR``. Every accepted
sample gives one residual, ``3 + 2 * SLOTS`` cycles later (11 with four
slots), with ``out_valid`` high for one cycle. There is no back-pressure. While
the core is in reset, ``in_valid`` is ignored and ``out_valid`` is low.

APB transfers
-------------

Every access waits while the bridge carries it to the core clock and back. A
register access on an idle bus takes 6 ``pclk`` cycles (setup and four wait
states), and one more when a synchronizer resolves late. Back-to-back accesses
take 7 or 8 cycles each, because the four-phase handshake must return to idle
in between. An access while the core is in reset takes 3 cycles.
A ``TABLE_TWIDDLE`` or ``BIN_DATA`` access that is carried out also waits for
its memory in the core, and takes 8 or 9 cycles at the testbench's clocks
(50 MHz ``pclk``, 120 MHz ``clk``).
An access to an unmapped address, a write to a read-only register, and a table
or bin access while the block is not stopped complete with ``apb_pslverr`` high
and have no effect. Reads return zero in ``apb_prdata`` with ``apb_pslverr``.

Byte strobes select the bytes of a read-write register that a write changes.
A write to ``TABLE_TWIDDLE`` needs all four strobes; with fewer it completes
with ``apb_pslverr`` and no effect.

Register map
------------

Addresses are byte offsets. Fields not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 31:0 constant 0x52464901
   * - 0x004
     - ``CTRL``
     - RW
     - 0 ``ENGINE_ENABLE`` (reset 0)
   * - 0x008
     - ``STATUS``
     - RO, W1C
     - 0 ``STOPPED`` (RO), 1 ``CADENCE_ERROR`` (W1C), 2 ``FFT_SATURATED`` (W1C),
       11:8 ``SLOTS`` (RO), 31:16 ``FRAME_PAIRS`` (RO)
   * - 0x00C
     - ``DETECT_THRESHOLD``
     - RW
     - 7:0 threshold in log-power steps (reset 27, about 10 dB)
   * - 0x010
     - ``PERSIST_THRESHOLD``
     - RW
     - 6:0 count at which a bin is persistent (reset 8)
   * - 0x014
     - ``STEP``
     - RW
     - ``4*s+3:4*s`` step exponent ``mu`` of slot ``s`` (reset 8 for every slot)
   * - 0x018
     - ``TABLE_ADDR``
     - RW
     - 7:0 table entry (reset 0)
   * - 0x01C
     - ``TABLE_WINDOW``
     - RW
     - 15:0 window value for the next table write, or of the last table read
   * - 0x020
     - ``TABLE_TWIDDLE``
     - RW
     - 31:16 cos, 15:0 minus sin; an access reads or writes the table
   * - 0x024
     - ``BIN_ADDR``
     - RW
     - 8:0 bin (reset 0)
   * - 0x028
     - ``BIN_DATA``
     - RO
     - 31 persistent, 30:24 count, 23:16 median, 15:8 newest log power
   * - 0x02C
     - ``BLOCK_EXP``
     - RO
     - 4:0 frame A, 12:8 frame B, of the last processed epoch
   * - 0x040 + 4s
     - ``SLOT_CTRL[s]``
     - RW
     - 1:0 ``MODE`` (0 AUTO, 1 PIN, 2 and 3 HOLD_OFF; reset 0), 24:16 ``PIN_BIN``
   * - 0x060 + 4s
     - ``SLOT_STATUS[s]``
     - RO
     - 0 ``ACTIVE``, 1 ``PINNED``, 24:16 ``BIN``

``SLOT_CTRL`` and ``SLOT_STATUS`` exist for ``s`` below ``SLOTS``; the offsets
for the other slots up to 7 are unmapped. ``STEP`` fields above ``SLOTS`` read
as zero.

``STOPPED`` is high while ``ENGINE_ENABLE`` is low and the capture, the FFT
engine, the tracker and the allocator have nothing in progress or due. If the
input stops inside the first 768 samples of a processed epoch, ``STOPPED``
stays low until position 767 arrives or the core is reset. ``FRAME_PAIRS``
counts the processed epochs whose tracking has finished, and wraps.
``SLOT_STATUS`` shows the state that the slot applies: ``ACTIVE`` from the
slot itself, and ``BIN`` and ``PINNED`` of its last applied assignment.

Table access
~~~~~~~~~~~~

The table is written entry by entry: write ``TABLE_ADDR`` once, then for each
entry write ``TABLE_WINDOW`` and then ``TABLE_TWIDDLE``. The write of
``TABLE_TWIDDLE`` stores ``{TABLE_WINDOW, PWDATA}`` at ``TABLE_ADDR`` and
increments ``TABLE_ADDR`` (255 wraps to 0). A read of ``TABLE_TWIDDLE`` returns
cos and minus sin of entry ``TABLE_ADDR``, loads its window into
``TABLE_WINDOW``, and increments ``TABLE_ADDR``. Both are allowed only while
``STOPPED`` is high. Otherwise they complete with PSLVERR, change nothing and
leave ``TABLE_ADDR`` as it was.

Bin access
~~~~~~~~~~

A read of ``BIN_DATA`` returns the tracker's state of bin ``BIN_ADDR`` and
increments ``BIN_ADDR`` (511 wraps to 0). The newest log power is the one of
the last frame tracked. The read is allowed only while ``STOPPED`` is high,
and otherwise completes with PSLVERR and leaves ``BIN_ADDR`` as it was.

Slot override
~~~~~~~~~~~~~

``MODE`` AUTO leaves the slot to the allocator. PIN assigns the slot to
``PIN_BIN`` at the next pass, with a fresh seed unless it is already assigned
to that bin. HOLD_OFF frees the slot at the next pass. A pass runs at the start
of each epoch that follows a processed epoch, and its result applies from the
first sample of the next epoch.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table access while the engine runs, drains, or a seed read is pending
     - ``STOPPED`` is low, so the access completes with PSLVERR and no effect.
       The engine, allocator and APB never share the table port.
   * - ``ENGINE_ENABLE`` written to 0 during a processed epoch
     - The epoch finishes, with its tracking and the pass that follows.
       ``STOPPED`` rises once the pass has read its seeds.
   * - ``ENGINE_ENABLE`` written near the start of an epoch
     - The value seen when position 0 is accepted decides. Which epoch is the
       first processed one is free to software.
   * - ``SLOT_CTRL`` written during a pass
     - The pass uses the modes taken at its start. Whether a write near that
       moment is seen by this pass or the next is free.
   * - Pin written while the engine is disabled
     - Waits for the next pass. The slot stays as it is and no seed read is
       pending, so table writes are still accepted.
   * - Allocator and override on one slot
     - The mode decides within a pass: HOLD_OFF and PIN win over the
       allocator's choice. AUTO slots never take a bin within two of a pinned
       slot's bin.
   * - Seed load against samples
     - A slot changes state between the last sample of an epoch and the first
       of the next, never inside a sample's computation.
   * - ``STEP`` written while a slot is active
     - The new step is used from an update a few cycles after the write. The
       sample at which it starts is free.
   * - ``DETECT_THRESHOLD``, ``PERSIST_THRESHOLD`` written during processing
     - Taken at the start of a frame's tracking. Which frame first uses a
       write is free.
   * - Cadence error or FFT saturation in the cycle of a W1C write
     - The new event wins and the bit stays set.
   * - ``FRAME_PAIRS`` read while it increments
     - Either value may be returned.
   * - Access while the core is in reset
     - PSLVERR, no effect, ``apb_prdata`` zero.
   * - Access in flight when ``rst_n`` falls
     - A write takes effect or not (the core reset then clears the registers
       anyway). A read returns its data or completes with PSLVERR.
   * - Access that begins in the first cycles after ``rst_n`` rises
     - Either PSLVERR with no effect, or normal completion. After three
       ``pclk`` cycles plus two ``clk`` cycles every access completes normally.
   * - Access in flight when ``presetn`` falls
     - Abandoned. A write takes effect completely or not at all, never in
       part and never to another address.
   * - Access in the first cycle after ``presetn`` rises
     - Completes normally, possibly with extra wait states.

Resets
------

Each reset must last at least 100 ns with both clocks running. ``rst_n``
returns every register to its reset value, frees every slot and starts the
tracker's clear sweep. ``presetn`` resets only the APB side of the bridge.
