004: revision A with three slots
================================

This run is ``make place`` from synthesis on the RTL of commit 77312b6 with
``SLOTS`` at 3, the slot count nearest the planned 32,000 cells, and with
radix-4 Booth mapping for the FFT's multiplier. It is the placed state that
the trial netlist closes on.

.. image:: 004-three-slots.png

Size
----

From ``build/rfi_canceller_a/unit_cells.rpt`` (ABC's 4,328 buffers left out)::

    group                       cells estimate
    slots                       41210    18000
    fft                          8470     6500
    tracker                      2777     3500
    rest                         3274     4000
    total                       55731    32000

    SLOTS  cells (from 3 slots at 13737 each)
        3   55731
        4   69468
        5   83204
    nearest 32000: SLOTS = 3

Booth mapping took the FFT engine from 9,514 cells (run 003) to 8,470. A slot
stays at about 13,700 cells, so even three slots make the block 1.7 times the
plan. The specification now gives the corrected size.

Outline
-------

::

    core height                             1096.20 um
    revision A core width                   2746.08 um  (2.505:1, 51.00%)
    revision B core width                   2500.80 um  (2.281:1, 56.00%)
    revision B strip                         245.28 um

Timing
------

.. list-table::
   :header-rows: 1

   * - Step
     - WNS clk (ns)
     - TNS clk (ns)
     - Failing endpoints
     - Hold (ns)
   * - Detailed placement
     - -0.143
     - -2.1
     - 31
     - -0.614
   * - After repair
     - +0.076
     - 0.00
     - 0
     - 0.000 (one path at -0.00)

Repair inserted 2 buffers for setup and 330 for hold, most of the latter on
SRAM data and address inputs. ``pclk`` has 7.20 ns of slack. Worst path of
each class, from ``make reports``::

    class                     slack ns  start -> end
    512-word SRAM read           0.916  cap1.u_macro/A_DOUT[29] -> u_capture/cap1_word[29]
    256-word SRAM read           1.896  fft1.u_macro/A_DOUT[31] -> u_fft/pair_q_even_word[31]
    SRAM address and data        1.587  u_tracker/g_reference[0].phase[0] -> pers.u_macro/A_MEN
    twiddle table read           1.641  wtab.u_macro/A_DOUT[0] -> u_fft/table_rdata[0]
    slot loop                    0.085  g_slot[0].u_slot/current_q[0] -> g_slot[0].u_slot/g_tree[0].g_level[8].rows[50]
    slot to slot                 2.707  g_slot[0].u_slot/e_valid -> g_slot[1].u_slot/flip[53]
    butterfly                    0.167  u_fft/stage[0] -> u_fft/multiplier_sum[16]
    input pins                   4.282  in_valid -> u_sample_in/pin_valid
    output pins                  4.154  u_sample_out/out_q[13] -> out_q[13]

The clocks are still ideal, so the 512-word memories need no early clock at
this stage; their read paths keep 0.92 ns.

Density
-------

::

    band   x0 y0 x1 y1 (um, core)                 free um2  cells um2  density
    frame  0 743 2330 929                           385970     137696    35.7%
    slot   0 149 2330 566                           954025     481967    50.5%
    east   2330 0 2746 1096                         456097     149941    32.9%

Checks
------

The floorplan check passes all seven of its items on this database, and
``signoff run --early`` on it passes its checks in both modes. Scan has 498
flip-flops on each of chains 0 to 6 and 88 on chain 7.

Not run
-------

Clock tree, routing, sign-off, revision B and the fast-corner hold after
the tree.
