001: first placement of revision A
==================================

This is the first run of revision A on the full RTL with ``SLOTS`` at 4,
through global placement, scan stitching, detailed placement and timing
repair at the slow and fast corners. It decided the outline and showed that
the cell count and one tracker path are far from plan.

.. image:: 001-first-placement.png

Synthesis
---------

Counts leave out the 5,437 buffers that ABC added and the floorplan removes.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells
     - Estimate
   * - Slots (4)
     - 56,600
     - 18,000
   * - FFT and window
     - 9,419
     - 6,500
   * - Tracker
     - 2,018
     - 3,500
   * - Rest
     - 3,597
     - 4,000
   * - Total
     - 71,634
     - 32,000

A slot is 14,150 cells against the 4,500 planned, so even ``SLOTS`` at 3
gives 57,484 cells. The slot holds eight real multipliers, and this is the
main open question of the plan. The cell area is 0.840 mm² against the
0.54 mm² estimated.

Outline
-------

The floorplan hook sized the core from the synthesized area (cells after
buffer removal, 0.840 mm², plus the tie cells that the floorplan splits,
0.021 mm², plus the macros, 0.847 mm²)::

    core height                             1156.68 um
    revision A core width                   2896.32 um  (2.504:1, 51.00%)
    revision B core width                   2637.60 um  (2.280:1, 56.00%)
    revision B strip                         258.72 um

The floorplan then reported ``Design area 1708429 um^2 51% utilization``.
Revision B stays above its floor of 2,340 um, so the height follows the
2.5:1 rule. All macros sit in their rows, and the frame band keeps its
186 um because the middle row is placed from the north edge. The larger
height goes to the slot band (478 um between halos instead of 366 um).

Scan swapped 4,112 flip-flops. The chains came out at 574 or 575 flip-flops
for chains 0 to 6 on ``clk`` and 88 for chain 7 on ``pclk``.

Timing
------

.. list-table::
   :header-rows: 1

   * - Step
     - WNS clk (ns)
     - TNS clk (ns)
     - Failing endpoints
     - Hold (ns)
   * - Global placement
     - -2.992
     - -95.67
     -
     - -0.603
   * - Detailed placement
     - -2.904
     - -102.33
     - 177
     - -0.567
   * - After repair
     - -2.782
     - -79.27
     - 51
     - 0.001

``pclk`` has 7.0 ns of slack. Repair inserted 269 buffers for setup and 247
for hold, the latter on the data inputs of the history memories, whose hold
time is 0.85 ns at the slow corner.

45 of the 51 failing endpoints are in the tracker, from ``median_high`` and
``update_index`` to ``median_settled`` and ``reference_settled``, through
about 70 gates, over 10 ns in an 8.3 ns cycle. This is the RTL's
median network, which needs more pipeline stages; no placement fixes it.
Without the tracker the worst endpoint is at -0.036 ns, a register of
``u_regs`` to the taps of slot 2, inside the -0.42 ns target.

Worst path of each class after repair::

    class                     slack ns  start -> end
    512-word SRAM read           0.655  cap0.u_macro/A_DOUT[30] -> u_capture/cap0_word[30]
    256-word SRAM read           1.655  hist1.u_macro/A_DOUT[63] -> u_tracker/odd_history[63]
    SRAM address and data        3.229  u_tracker/step_start -> pers.u_macro/A_MEN
    twiddle table read           1.654  wtab.u_macro/A_DOUT[4] -> u_fft/table_rdata[4]
    slot loop                    0.005  g_slot[1].u_slot/e_i[15] -> g_slot[1].u_slot/tap_i[44]
    slot to slot                 1.017  g_slot[0].u_slot/e_valid -> g_slot[1].u_slot/tap_i[45]
    butterfly                    0.243  u_fft/readout_pipe[3] -> u_fft/weight_difference[14]
    input pins                   4.095  in_valid -> u_sample_in/pin_valid
    output pins                  4.132  u_sample_out/out_valid -> out_valid

The clocks are still ideal, so the 512-word memories need no earlier clock
yet; their read path has 0.655 ns left.

Density
-------

::

    band   x0 y0 x1 y1 (um, core)                 free um2  cells um2  density
    frame  0 804 2330 990                           385970     148627    38.5%
    slot   0 149 2330 627                          1094943     542239    49.5%
    east   2330 0 2896 1157                         655041     272384    41.6%

Both bands are below the 60% that the plan expects after the tree, because
the larger cell count made the core larger too.

Not run
-------

Clock tree, routing and sign-off were not run. This run's databases predate
the ``global_connect`` hooks after placement, so its own supply check fails
on the cells that placement added. The next run carries them.
