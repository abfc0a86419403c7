002: the CI flow on the reworked tracker
========================================

This run is ``make ci`` from an empty build, as CI runs it: synthesis, the
floorplan, global and detailed placement, the flow's own checks in both
modes, ``signoff run --early``, the floorplan check, and both checks on their
damaged cases. It took 17 minutes 5 seconds on 8 threads, and every step
passed.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis
     - 1 min 19 s
   * - Floorplan, macros, rows, scan swap, power grid
     - 30 s
   * - Global placement with scan stitching
     - 4 min 13 s
   * - Resizing and detailed placement
     - 3 min 44 s
   * - Flow checks, func and shift
     - 1 min 50 s
   * - Early sign-off, both modes
     - 48 s
   * - Floorplan check and the two sets of damaged cases
     - about 2 min 40 s

The remaining two minutes go to loading between the ORFS steps.

The RTL had changed since run 001. The tracker's median network now meets
timing, and the tracker grew from 2,018 to 2,621 cells, for 72,247 cells in
all. Before any timing repair the worst path is now a ``u_regs`` register
into the taps of slot 2 (-0.243 ns, 39 failing endpoints, -3.32 ns TNS),
inside the -0.42 ns target. ``pclk`` has 6.9 ns of slack.

::

    class                     slack ns  start -> end
    512-word SRAM read           0.622  cap0.u_macro/A_DOUT[25] -> u_capture/cap0_word[25]
    256-word SRAM read           1.833  fft1.u_macro/A_DOUT[26] -> u_fft/pair_q_even_word[26]
    SRAM address and data        2.654  u_tracker/g_reference[0].phase[1] -> pers.u_macro/A_MEN
    twiddle table read           1.756  wtab.u_macro/A_DOUT[4] -> u_fft/table_rdata[4]
    slot loop                    0.019  g_slot[0].u_slot/e_q[14] -> g_slot[0].u_slot/tap_i[4]
    slot to slot                 2.678  g_slot[0].u_slot/e_valid -> g_slot[1].u_slot/tap_q[16]
    butterfly                    0.468  u_fft/multiplier_sum[3] -> u_fft/product_common[28]
    input pins                   4.213  in_i[3] -> u_sample_in/pin_i[3]
    output pins                  4.140  u_sample_out/out_i[3] -> out_i[3]

    band   x0 y0 x1 y1 (um, core)                 free um2  cells um2  density
    frame  0 807 2330 993                           385970     138883    36.0%
    slot   0 149 2330 630                          1103751     551098    49.9%
    east   2330 0 2905 1160                         667765     275690    41.3%

Timing repair after placement (``make place``) was not run on this RTL.
