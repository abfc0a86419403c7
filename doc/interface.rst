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
     - read data, zero except in the cycle that completes a read without
       ``apb_pslverr``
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
the core is in reset, ``in_valid`` is ignored and ``out_valid`` is low. The
first sample that can be accepted is the one sampled by the first ``clk`` edge
after the core leaves reset (the third after ``rst_n`` rises).

APB transfers
-------------

Every access waits while the bridge carries it to the core clock and back. A
``TABLE_TWIDDLE`` or ``BIN_DATA`` access that is carried out also waits for
its memory in the core. An access that follows another closely waits longer,
because the four-phase handshake must return to idle in between. The table
gives the length of a transfer in ``pclk`` cycles, setup cycle included, at
the testbench's clocks (50 MHz ``pclk``, 120 MHz ``clk``).

.. list-table::
   :header-rows: 1

   * - Access
     - Idle bus
     - Back to back
     - After 1 to 3 idle cycles
   * - Register, or a refused table or bin access
     - 6
     - 7 or 8
     - 6 or 7
   * - ``BIN_DATA``, carried out
     - 7 or 8
     - 8 to 10
     - 7 to 9
   * - ``TABLE_TWIDDLE``, carried out
     - 8
     - 9 or 10
     - 8 or 9

The first access after ``presetn`` rises takes up to three cycles more, and
every count is one more when a synchronizer resolves late. An access while
the core is in reset takes 3 cycles.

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
     - ``4*s+3:4*s`` step exponent ``mu`` of slot ``s`` (reset 8 for every
       slot). The specification's carrier bounds hold for 6 to 15; lower
       values let strong carriers spread onto the others.
   * - 0x018
     - ``TABLE_ADDR``
     - RW
     - 7:0 table entry (reset 0)
   * - 0x01C
     - ``TABLE_WINDOW``
     - RW
     - 15:0 window value for the next table write, or of the last table read
       (reset 0)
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
     - 4:0 frame A, 12:8 frame B, of the last processed epoch (reset 0)
   * - 0x040 + 4s
     - ``SLOT_CTRL[s]``
     - RW
     - 1:0 ``MODE`` (0 AUTO, 1 PIN, 2 and 3 HOLD_OFF; reset 0), 24:16
       ``PIN_BIN`` (reset 0)
   * - 0x060 + 4s
     - ``SLOT_STATUS[s]``
     - RO
     - 0 ``ACTIVE``, 1 ``PINNED``, 24:16 ``BIN``

``SLOT_CTRL`` and ``SLOT_STATUS`` exist for ``s`` below ``SLOTS``; the offsets
for the other slots up to 7 are unmapped. ``STEP`` fields above ``SLOTS`` read
as zero.

``STOPPED`` is high while ``ENGINE_ENABLE`` is low and the capture, the FFT
engine, the tracker and the allocator have nothing in progress or due, and it
rises one core cycle after the last of them goes idle. After a core reset it
rises once the tracker has cleared its memories, 513 cycles after the core
leaves reset. A processed epoch keeps it low until the pass that
follows it has read its seeds, and that pass starts only with the first sample
of the next epoch. So if the input stops anywhere between position 0 of a
processed epoch and position 0 of the next one, ``STOPPED`` stays low until
the samples resume or the core is reset. ``FRAME_PAIRS`` counts the processed
epochs whose tracking has finished, and wraps. ``BLOCK_EXP`` takes frame A's
exponent when frame A's readout starts and frame B's when frame B's readout
starts, so between those two points it pairs the new frame A with the previous
frame B.

``SLOT_STATUS`` shows the state that the slot applies: ``ACTIVE`` from the
slot itself, and ``BIN`` and ``PINNED`` of its last applied assignment, which
stay as they were when the slot is freed. ``PINNED`` says whether that
assignment came from a pin, whatever ``MODE`` is now.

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

The core carries out one APB access at a time, so two register accesses never
meet inside the block. The table port is shared by the FFT engine, the
allocator's seed reads and APB, and the persistence memory by the tracker,
the allocator and APB bin reads. APB reaches either memory only while
``STOPPED`` is high, and the engine and the allocator never meet on the table
in a way that is seen at the ports: the engine's reads come first and a seed
read waits for a free cycle. The outcomes below hold for every order of
arrival, unless the table says that the order is free. The bench run is named
where the top-level testbench checks the case.

.. list-table::
   :header-rows: 1
   :widths: 32 52 16

   * - Case
     - Outcome
     - Bench run
   * - ``TABLE_TWIDDLE`` written or read, or ``BIN_DATA`` read, while a frame is
       processed
     - PSLVERR, no effect, ``apb_prdata`` zero. ``TABLE_ADDR``,
       ``TABLE_WINDOW`` and ``BIN_ADDR`` keep their values.
     - ``registers``
   * - The same access after ``ENGINE_ENABLE`` is cleared, while the engine
       drains or the next pass is due or reads its seeds
     - PSLVERR and no effect until ``STOPPED`` reads 1. From then on every
       such access is accepted.
     - ``registers``
   * - ``TABLE_ADDR``, ``TABLE_WINDOW`` or ``BIN_ADDR`` written while a frame is
       processed
     - Accepted. The value is used by the next table or bin access.
     -
   * - Table or bin access in the 513 cycles after the core leaves reset
     - PSLVERR and no effect, because the tracker's clear sweep keeps
       ``STOPPED`` low.
     -
   * - ``ENGINE_ENABLE`` written near the start of an epoch
     - The value in the cycle in which position 0 is accepted decides whether
       the epoch is processed. Which epoch is the first processed one is free.
     -
   * - ``ENGINE_ENABLE`` cleared during a processed epoch
     - The epoch finishes with its tracking, and the pass of the next epoch
       runs. ``STOPPED`` rises once that pass has read its seeds. Its commands
       still apply at the last sample of that epoch, so ``SLOT_STATUS`` can
       change while ``STOPPED`` is high.
     - ``registers``
   * - ``SLOT_CTRL`` written while a pass runs
     - The pass uses ``MODE`` and ``PIN_BIN`` as they are in its first cycle. A
       later write is read back at once and used by the next pass. For a write
       near the first cycle the order is free.
     -
   * - ``SLOT_CTRL`` written after the pass of an epoch
     - Used by the pass of the next epoch that follows a processed epoch, and
       applied from the first sample of the epoch after it.
     - ``release``
   * - PIN or HOLD_OFF written while the engine is disabled
     - Waits for the next pass. The slot stays as it is, no seed read is
       pending and ``STOPPED`` stays high.
     - ``registers``
   * - PIN to the bin that the slot already holds from AUTO
     - The assignment stays, with no new seed, and ``PINNED`` stays 0.
     -
   * - PIN and the allocator on one slot
     - PIN and HOLD_OFF decide the slot before the allocator runs. A slot that
       is freed by HOLD_OFF can have its bin taken by an AUTO slot in the same
       pass.
     -
   * - PIN within two bins of a bin that an AUTO slot holds
     - The AUTO slot keeps its bin for as long as the bin stays persistent, so
       both slots work on one carrier. New AUTO claims never take a bin
       within two of any assigned bin.
     -
   * - Two slots pinned to one bin, or to bins within two of each other
     - Both are assigned and seeded, each from its own ``PIN_BIN``.
     -
   * - Seed load against samples
     - A slot changes state between the last sample of an epoch (position
       4095) and the first of the next, never inside a sample's computation.
       For the first ``2 * (SLOTS - 1)`` samples after a load, the residual
       can exceed its steady level by up to about the amplitude of each
       carrier that a slot upstream starts or stops cancelling, and can
       saturate, because the slots downstream predict those samples from
       inputs taken before the change.
     - ``seeds``
   * - ``SLOT_STATUS`` read across an epoch boundary
     - ``BIN`` and ``PINNED`` change one cycle after position 4095 leaves the
       input stage, ``ACTIVE`` of slot ``s`` ``2s + 1`` cycles after them. A
       read in between can show the new bin with the old ``ACTIVE``.
     -
   * - ``STEP`` written while a slot is active
     - The new step is used by every update that completes after the write
       lands. The sample at which it starts is free.
     - ``registers``
   * - ``DETECT_THRESHOLD`` or ``PERSIST_THRESHOLD`` written during processing
     - Taken when bin 0 of a frame reaches the tracker. Which frame first uses
       a write is free.
     -
   * - A status read while a field changes
     - Every field of one read is taken in the same core cycle. ``STOPPED``,
       ``FRAME_PAIRS`` and ``BLOCK_EXP`` return either the old or the new value.
     -
   * - Cadence error or FFT saturation in the cycle of a W1C write
     - The new event wins and the bit stays set.
     - ``cadence``, ``registers``
   * - Access while the core is in reset
     - PSLVERR, no effect, ``apb_prdata`` zero.
     - ``resets``
   * - Access in flight when ``rst_n`` falls
     - It completes. A write takes effect or not, and the core reset then
       clears the registers anyway. A read returns its data or completes with
       PSLVERR.
     - ``resets``
   * - Access that begins in the first cycles after ``rst_n`` rises
     - Either PSLVERR with no effect, or normal completion. After three
       ``pclk`` cycles plus two ``clk`` cycles every access completes normally.
     - ``resets``
   * - Access in flight when ``presetn`` falls
     - Abandoned, with no response while ``presetn`` is low. A write takes
       effect completely or not at all, never in part and never to another
       address.
     - ``resets``
   * - A new access after ``presetn`` while the core still carries out the
       abandoned one
     - The core finishes the abandoned access without an acknowledge, then
       carries out the new one. The new access returns its own answer and
       never the older one's.
     - ``resets``
   * - Access in the first cycle after ``presetn`` rises
     - Completes normally, possibly with extra wait states.
     - ``resets``
   * - Both resets together, from a busy state
     - Every register, slot and pending command is cleared. The first access
       after both resets completes with PSLVERR or normally, as after
       ``rst_n`` alone.
     - ``resets``
   * - ``rst_n`` shorter than 100 ns
     - Not allowed. The APB side may not see the core reset, and an access in
       flight then gets no answer, because the core side waits for a request
       level that stays high.
     -

Resets
------

Each reset must last at least 100 ns with both clocks running, as the RFI
canceller specification derives it. ``rst_n`` returns every register to its
reset value, frees every slot and starts the tracker's clear sweep.
``presetn`` resets only the APB side of the bridge. The two resets may be
asserted and released in either order, alone or together. ``pclk`` may stop
while no transfer is in flight, but not during a reset.
