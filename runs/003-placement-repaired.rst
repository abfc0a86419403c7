003: revision A placed and repaired, synchronizers kept whole
=============================================================

This run repeats placement with timing repair (``make place``) on the RTL of
run 002, after a fault in the scan stitching was fixed.

.. image:: 003-placement-repaired.png

Stitching fault
---------------

The floorplan check, given the database of the first ``make place`` on this
RTL, reported::

    FAIL eight chains, clocks apart
      first stage u_bridge/u_request_sync.first_q$_DFF_P_ feeds u_bridge/acknowledge_q$_DFF_PN0_/SCD, u_bridge/u_request_sync.q$_DFF_P_/D
      first stage u_bridge/u_core_state_sync.first_q$_DFF_P_ feeds u_bridge/held_address\[0\]$_DFFE_PP_/SCD, u_bridge/u_core_state_sync.q$_DFF_P_/D
      chain 7 ends on the first stage u_apb_reset.first_q$_DFF_PN0_

Both the stitcher and the check had looked for registers named exactly
``first_q`` and ``second_q``. Synthesis appends the register type
(``first_q$_DFF_P_``), and in ``sync_2ff`` the second stage takes the name of
the output, ``q``. Neither script had found a synchronizer, so the stitcher
ordered them by location like any other flip-flop and the check saw nothing
to judge. Both now accept the suffix and find the second stage as the
flip-flop whose data pin the first stage drives. The stitcher also marks
each first stage's output net ``dont_touch``, because hold repair had put
delay cells on scan paths elsewhere (``hold33495``, a ``sg13g2_dlygate4sd3_1``
after ``u_fft/write_data_odd[4]``) and such a cell on a first stage would
feed more than its second stage. The check now also fails if it finds no
first stage at all. After the fix the check passes, with five first stages
in the chains.

Timing
------

.. list-table::
   :header-rows: 1

   * - Step
     - WNS clk (ns)
     - TNS clk (ns)
     - Failing endpoints
     - Hold (ns)
   * - Detailed placement (run 002)
     - -0.243
     - -3.32
     - 39
     - not repaired
   * - After repair
     - -0.015
     - -0.09
     - 10
     - -0.005

``pclk`` has 7.17 ns of slack. Repair added 2 setup buffers and 284 hold
buffers, most of them on SRAM data inputs. The placed result meets the
target of -0.42 ns.

::

    class                     slack ns  start -> end
    512-word SRAM read           0.649  cap0.u_macro/A_DOUT[29] -> u_capture/cap0_word[29]
    256-word SRAM read           1.906  fft1.u_macro/A_DOUT[28] -> u_fft/pair_q_even_word[28]
    SRAM address and data        2.256  u_tracker/g_reference[1].phase[0] -> pers.u_macro/A_MEN
    twiddle table read           1.743  wtab.u_macro/A_DOUT[1] -> u_fft/table_rdata[1]
    slot loop                   -0.015  g_slot[1].u_slot/e_q[15] -> g_slot[1].u_slot/tap_q[39]
    slot to slot                 2.368  g_slot[0].u_slot/e_valid -> g_slot[1].u_slot/g_forward.forward[39]
    butterfly                    0.215  u_fft/weight_total[0] -> u_fft/product_imag[28]
    input pins                   4.217  in_i[2] -> u_sample_in/pin_i[2]
    output pins                  4.154  u_sample_out/out_i[1] -> out_i[1]

    band   x0 y0 x1 y1 (um, core)                 free um2  cells um2  density
    frame  0 807 2330 993                           385970     142997    37.0%
    slot   0 149 2330 630                          1103751     551288    49.9%
    east   2330 0 2907 1160                         669993     278278    41.5%

The flow checks, the floorplan check and ``signoff run --early`` pass on
this database in both modes.

Not run
-------

Clock tree, routing and full sign-off were not run, and hold at the fast
corner is only the flow's own figure.
