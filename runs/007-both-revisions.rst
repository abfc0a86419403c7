007: both revisions to GDS and sign-off
=======================================

This is ``make signoff SIGNOFF_CORES=6`` from a clean clone of commit d6bc12c
(the sign-off configurations as of commit d78743e, which only left out the
kit's extra deck rules). It synthesized the RTL with the regressor notches,
laid out revision A from it and revision B from A's netlist side by side,
wrote the hand-off views, ran ``signoff`` on both configurations and then the
project's own scripts. Every step ran; both sign-off runs end in SIGNOFF
FAIL, and every miss is in ``signoff/pending``.

.. image:: 007-revision-a.png

Revision A (above) and revision B (below).

.. image:: 007-revision-b.png

Size and outline
----------------

Synthesis gave 67,596 cells with ABC's buffers left out (slots 53,177, FFT
8,387, tracker 2,779, the rest 3,253); sign-off counts 76,828 in the
synthesized netlist with buffers and ties, and 81,285 and 83,196 placed cells
in the final layouts.

.. list-table::
   :header-rows: 1

   * - 
     - Revision A
     - Revision B
   * - Die (um)
     - 2,869.44 x 1,149.12
     - 2,614.08 x 1,149.12
   * - Core (um)
     - 2,859.84 x 1,141.56
     - 2,604.48 x 1,141.56
   * - Starting utilization
     - 51.00%
     - 56.00%
   * - Final utilization (cells and macros over the core)
     - 57.19%
     - 63.36%
   * - Band densities, frame / slot / east
     - 37.9% / 53.9% / 41.7%
     - 48.5% / 59.5% / 47.4%

Flow
----

.. list-table::
   :header-rows: 1

   * - Step (6 threads)
     - Revision A
     - Revision B
   * - Clock tree
     - 3 min; 2 clock nets split to fanout 8; 887 hold buffers
     - 3 min; 1 net split; 1,013 hold buffers
   * - Global route
     - 16 min; no overflow, 26.7% used; 134 antenna violations repaired
     - 13 min; no overflow, 30.0% used; 101 repaired
   * - Detailed route
     - 34 min; 16,558 violations after the first pass, 0 at the end
     - 35 min; 16,606, then 0
   * - Scan chains
     - 7 x 556 or 557 on clk, 88 on pclk
     - the same

Sign-off
--------

Both runs pass design, bench (11 runs), coverage, gatesim, size,
structure, equiv, crossings, placement, macros, grid, routing, antenna,
power, ir, drc, lvs, corners, parasitics, sdc, constrained and exceptions.
``lock`` was not applicable in the clone, which has no locked limits beside
it; it passes in the working checkout. The misses::

    A  slack       setup -3.445 ns, u_fft/stage[1] to u_fft/read_address_even[4],
                   81 endpoints; hold -0.077 ns at cap1 A_DIN[29] (slow)
    A  electrical  slew 4.22 ns on u_fft/product_real[9] (at most 2.51),
                   344 fF on u_fft/readout_pipe[5]; 9 scan ports unbuffered
    A  clocks      193 ps clock-pin slew at typical (at most 150), 3 pins
    B  slack       setup -0.726 ns in slot 0's product tree, 31 endpoints;
                   hold -0.222 ns at fft0 B_DIN[18], 15 endpoints
    B  electrical  slew 2.81 ns in slot 0; wtab A_DOUT 79 fF (at most 64);
                   7 scan ports unbuffered
    B  clocks      199 ps clock-pin slew at typical, 1 pin
    A, B  rtl      792 register next states reported different from the RTL
    A, B  record   no recorded figures yet; recorded afterwards
                   (runs/signoff.csv) by a second run on the same layouts

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup slack, slow corner (ns)
     - -3.445
     - -0.726
   * - Hold slack, worst corner (ns)
     - -0.077
     - -0.222
   * - Clock latency (ns)
     - 2.36
     - 2.59
   * - Skew at port registers (ns)
     - 0.227
     - 0.153
   * - Clock-pin slew at typical (ps)
     - 193
     - 199
   * - Power, workload (mW)
     - 65.9
     - 65.7
   * - Static IR drop
     - 0.064% (0.77 mV)
     - 0.076% (0.92 mV)
   * - Signal wire length (m)
     - 3.53
     - 3.49

The project's own scripts all passed: scan shift through all eight chains of
both final netlists (1,495 bits each), the four-state simulation on the RTL
and both netlists, the latency on both netlists (9 cycles in each, bound 9),
starting and final utilization, the pin comparison, and TopMetal2 spacing (no
TopMetal2 shape in either GDS). Each was also seen to fail on its damaged
cases in the same run.

Cause and next fix
------------------

Revision A's worst paths run between FFT cells on both sides of the middle
SRAM row: 933 FFT cells sit below it and 5,491 cells of slot 2 above it, in
the frame band. The SRAMs block Metal1 to Metal4, so those wires detour
through the channels, which gives the slew, capacitance and setup misses.
Revision B has far fewer such cells (221 FFT cells below the row), and its
misses are local to slot 0 and to SRAM inputs. The rtl check's report has not
been explained: gatesim runs the whole testbench on both final netlists
without a mismatch, and equiv proves them equal to the synthesized netlist.

Inclusive placement regions for the frame band and the slot band were tried
on revision A's floorplan after this run. Global placement counted every
SRAM against each region (utilization -19.7% and 72.8%) and timing-driven
buffering then stopped with ``[CRITICAL RSZ-2008] buffering pin
u_fft/_15481_/Y: wire step options empty``, so the regions were taken out
again. Keeping the FFT above the middle row is the first job of closure.

Mutants after this run
----------------------

The mutant check passed in CI with six survivors. One more phase of the
``fft_fullscale`` run (a carrier at bin 55.5 for frame A only) now catches two
of them: 28 of 30 are caught over all modules and 18 of 20 in control logic.
The four left change nothing that the ports can show, as far as we can see:
the slot's ``command_active`` loads one cycle early but the command is stable
by then; the butterfly's difference saturation cannot be reached with any
table; an extra read of ``fft1`` during even stages is overwritten before use;
and ``hist1`` read while idle loads nothing.
