Integration notes
=================

The canceller is delivered as one hard macro, ``rfi_canceller``, in two
outlines. Revision A uses the full outline. Revision B gives a strip along the
east edge to the neighbouring event buffer and keeps every west and south pin
where revision A has it. The digitizer places three instances, one per antenna
arm, and each is independent.

Placement and pins
------------------

Samples from the down-converter enter on the west edge, the residual leaves on
the east edge at the same heights and in the same bit order, and the APB
port, clocks, resets and scan ports sit in a window on the south edge between
the two history memories. The north edge has no pins. West and east pins are
on Metal3, south pins on Metal2. Signals use Metal1 to Metal5 only.

The block's supply pins are its TopMetal1 straps, which run north to south
over the whole core. Nothing is drawn on TopMetal2, which is left to the chip.
The chip's grid must cross the TopMetal1 straps with TopMetal2 stripes and
drop vias at the crossings. The block's static IR drop is computed with the
chip feeding it at those crossings only, for TopMetal2 stripes that run east
to west every 200 um from 100 um above the core's south edge, each with a
via on every TopMetal1 strap of its net (``scripts/power_sources.tcl`` writes
the points). A denser chip grid only lowers the block's share. With the
workload's power (65.9 mW in revision A, 65.7 mW in B), sign-off's static
analysis at the typical corner gave the block 0.064% (A) and 0.076% (B) of
drop from those points in run 007. The chip's own drop down to the crossings
comes on top of the block's figure.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk``
     - 120 MHz, half the ADC rate, in phase with the down-converter's sample
       strobe
   * - ``pclk``
     - 50 MHz, asynchronous to ``clk``
   * - ``rst_n``, ``presetn``
     - active low, asserted for at least 100 ns with both clocks running
   * - ``scan_en``, ``test_mode``
     - tied low in function, high in scan shift at 25 MHz

Port budgets are counted from the mean clock arrival at the block's
registers: 3.3 ns of input delay on the samples and of output delay on the
residual, 10 ns each way on APB.

Software
--------

After both resets, software loads the window and twiddle table through
``TABLE_ADDR``, ``TABLE_WINDOW`` and ``TABLE_TWIDDLE`` (256 entries at a scale
of 32,767, as the specification gives them), sets the thresholds and step
exponents if the defaults do not suit, and sets ``CTRL.ENGINE_ENABLE``. The
first processed epoch starts with the next sample at epoch position 0. To read
or rewrite the table or read bin data, software clears ``ENGINE_ENABLE`` and
waits for ``STATUS.STOPPED``. Slots can be pinned or held off at any time;
the change applies at the next epoch boundary after a pass.

Latency
-------

A residual leaves the block ``3 + 2 * SLOTS`` cycles after its sample enters,
9 cycles with the three slots of this build, whatever the slots do. The event
buffer must delay the raw trace and timestamp by the same amount.

Views
-----

``make views REVISION=a`` (or ``b``) writes each revision's hand-off views to
``build/handoff/``: the GDS, a LEF abstract, Liberty timing models at the
slow, typical and fast corners, the final netlist, its SPEF and the SDC. Each
Liberty model is written in a session with only its own corner loaded,
because with several loaded the fast model takes the slow corner's
clock-to-output and hides hold misses at the top. The views are rebuilt from
the repository with the layout; none is committed.
