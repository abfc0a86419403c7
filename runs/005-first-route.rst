005: first routed layout of revision A
======================================

This run took the placed database of run 004 (RTL of commit 77312b6, before
the regressor notches) through the clock tree, global and detailed routing,
fill and GDS, with the flow of commit d478888 except for the post-tree step,
which then only re-read the SDC and repaired timing. It was run as the flow
variant ``trial`` to find every class of violation before the final runs, and
sign-off's ``timing``, ``layout``, ``decks`` and ``logic`` groups were run on
it. The function group was not, because the RTL had moved on by then.

.. image:: 005-first-route.png

Flow
----

.. list-table::
   :header-rows: 1

   * - Step
     - Time (8 threads)
     - Result
   * - Clock tree
     - 2 min
     - macro tree of 48 sinks (SRAMs and clock gates), register tree of
       1,372 flip-flops at depth 13 to 14, 106 delay buffers to balance them;
       525 hold buffers after the tree
   * - Global route
     - 8 min
     - no overflow after 6 extra iterations, 27% of the resources used;
       WNS -0.17 ns with global-route wires; 104 antenna violations mended by
       68 jumpers and 53 diodes
   * - Detailed route
     - 23 min
     - 13,893 violations after the first pass, 0 after the fifth; 6 more
       diodes after it
   * - Final report and GDS
     - 5 min
     -

Sign-off
--------

``signoff run signoff/rfi_canceller_a.toml -D variant=trial --only
timing,layout,decks,logic``::

    PASS  placement, crossings, antenna, equiv, grid, macros, parasitics,
          corners, clocks, constrained, exceptions, sdc, routing, lvs
    FAIL  structure    unread inputs apb_paddr[1:0], apb_pprot[2:0]
    FAIL  electrical   fanout 16 on clkbuf_0_g_slot[0..2].u_slot/sums_clk/X;
                       slew 2.99 ns on u_fft/_16763_/A2 (at most 2.51);
                       338 fF on u_fft/place20234/X (at most 300);
                       1.07 ns on fft2 A_ADDR[2] (at most 0.60)
    FAIL  slack        setup -1.078 ns, u_fft/bank_write_enable[2] to
                       u_fft/block_exponent[0], 39 endpoints;
                       hold -0.142 ns at fft2 B_DIN[11] (slow), 5 endpoints
    ERROR power, ir    the workload runs against the new model, so the old
                       netlist fails it at sample 24,579 (expected)
    FAIL  rtl          the RTL had changed (expected)

Cause and fix
-------------

The clock-tree builder gave the small trees behind the three slots' sums
gates a root buffer with 16 leaf buffers, which breaks the library's fanout
limit of 8 on clock nets. The flow's repair works on estimated wires and ran
without margins, so after routing a few long nets in the FFT engine and at
SRAM pins were over their slew and capacitance limits. The setup miss runs
through one of those slow nets, and the hold misses are at SRAM inputs whose
slew was over the limit. The unread APB inputs are intended.

For the next runs (commit ba4d335) the post-tree step splits every clock net
with more than 8 loads behind copies of its driver and runs repair_design
before repair_timing; every repair keeps 20% slew and capacitance margin and
0.1 ns of hold margin; and the configurations list the unread inputs with
their reason.
