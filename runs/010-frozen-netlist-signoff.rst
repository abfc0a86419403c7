Run 010: make signoff on the frozen netlist and the new floorplan
=================================================================

``make signoff SIGNOFF_CORES=7`` from a clean clone of commit 6ca6127, with
an empty HOME: synthesis of the RTL frozen at cd9686f, both revisions to GDS
on the floorplan of run 009, ``signoff`` on both configurations, the views
and our own scripts. It took 2 h 5 min: layouts 75 min (A) and 61 min (B),
sign-off 20 min each. The post-route ECO stage was merged after that commit,
so this run has none.

Both revisions end in SIGNOFF FAIL: 24 checks pass in each, and every own
script passes, each also failing on its damaged cases (``steps: 24 passed, 2
failed``, the two being the sign-off steps).

What changed against run 008
----------------------------

* ``rtl`` passes in both revisions. The packed median window left nothing
  proved different; the check failed only because its pending row was
  still there.
* ``clocks`` passes in revision B, and clock-pin slew at the typical corner
  is 77 ps (A) and 66 ps (B), against 221 and 182 ps in run 008, after the
  flip-flops with a slow clock edge were given leaf buffers of their own.
* The FFT engine stays in its band (capture 0%, the engine's readout end 22%
  beside the tracker), and revision A's worst path is no longer in the FFT.
* ``gatesim`` passes all 12 runs on both netlists, ``mutants`` 29 of 30 and
  19 of 20, ``coverage``, ``equiv``, ``drc``, ``lvs``, ``antenna``, ``ir``
  (0.087% and 0.085%) and ``power`` (77.2 mW and 77.3 mW) pass.

Misses
------

From the sign-off logs (``build/steps/signoff-a.log`` and ``-b.log``)::

    fail setup/func/slow_1p08V_125C: -1.2659 ns (at least 0), u_fft/frame_b_due$_DFFE_PN0P_/Q
         to u_bridge/result_rdata[11]$_DFFE_PP_/D; 239 of 9921 endpoints miss
    fail port_skew/func/slow_1p08V_125C/clk: 0.60277 ns (at most 0.5), 3 of 72 port registers over
    fail capacitance/func/slow_1p08V_125C: 46 pins over; worst place33113/X 472.6 fF (at most 300),
         u_fft/table_rdata[27]$_DFF_P_/Q 438.3 fF
    (revision B)
    fail setup/func/slow_1p08V_125C: -1.8902 ns (at least 0), u_fft/product_common[7]$_DFF_P_/Q
         to u_fft/imag_sum[20]$_DFF_P_/D; 89 of 9921 endpoints miss
    fail hold/func/fast_1p32V_m40C: -0.15145 ns (at least 0), u_tracker/update_index[8]$_DFF_PN0_/Q
         to hist0.u_macro/A_ADDR[7]; 29 of 9916 endpoints miss
    fail capacitance/func/slow_1p08V_125C: 73 pins over; worst u_fft/table_rdata[36]$_DFF_P_/Q 511.9 fF

* Revision A's setup misses are status fields read across the die: the
  FFT engine's flags in the frame band reach the bridge's read data at the
  south pins in one cycle, now about 1 mm further than in run 008.
* Revision B's are the three-operand sum after the butterfly's split
  products; the split moved the depth there.
* Most capacitance and slew misses are on the twiddle copy register, whose
  48 outputs run the length of the frame band to the multipliers.
* Hold misses are at SRAM address and data inputs, up to 0.156 ns.
* The flow's own final report (nominal wires) read -1.19 ns in revision B,
  where its repair after global route had ended at -0.000 ns: detailed
  routing cost about 1.2 ns on these paths. Its worst path there is the core
  reset's recovery path, through a hold delay cell and a tree of 1x
  buffers, which sign-off does not rank first.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup, slow corner
     - -1.266 ns (239 endpoints)
     - -1.890 ns (89 endpoints)
   * - Hold, worst corner
     - -0.049 ns
     - -0.156 ns
   * - Slew / capacitance pins over (slow)
     - 29 / 46
     - 129 / 73
   * - Clock-pin slew, typical
     - 77 ps
     - 66 ps
   * - Port register skew, clk
     - 0.603 ns (limit 0.5)
     - 0.395 ns
   * - Utilization, start to final
     - 51.00% to 58.52%
     - 56.00% to 63.76%
   * - Wire length
     - 4.27 m
     - 4.36 m
   * - Power, workload
     - 77.2 mW
     - 77.3 mW
   * - IR drop
     - 0.087%
     - 0.085%
   * - Scan shift
     - 8 chains, 7 x 656/657 + 88
     - passes
   * - Latency, both final netlists
     - 9 cycles
     - 9 cycles

.. image:: 010-revision-b-units.png

Revision B routed, coloured by unit; ``010-revision-b.png`` and
``010-revision-a.png`` give the density, ``010-revision-a-units.png`` the
units of revision A.

Mutant survivors
----------------

The draw of this run left two survivors, both of the kinds that no port or
register read can show. The reasons below were worked from the RTL and the
specification; neither is a tool's proof.

* Survivor 25, ``g_slot[0].u_slot.capture`` inverted in the logic of
  ``command_active``: the register then loads on every cycle but the capture.
  It is read only in the two cycles after a capture, and the allocator
  changes the command bus only during a pass and raises ``apply_armed`` at
  least a cycle after its last change, starting no pass while armed. The bus
  therefore holds the same value from the cycle before the capture to the
  cycles where the register is read.
* Survivor 108, ``u_tracker.bank_write[1]`` stuck at 1 in ``hist1_enable``:
  the write line is unchanged, so the extra accesses are reads that change
  nothing. The tracker captures ``hist1``'s output only in the cycle after
  its own read, and an extra read in that cycle changes the output on the
  same edge that captures it.

The other survivors of earlier draws were the butterfly's difference
saturation, which no table contents reach because stage inputs stay within
plus or minus 8,192 after the shift and the twiddle term within 16,384, and
an extra read of ``fft1`` in even stages, whose words are read again before
every use.

Next
----

The figures in ``runs/signoff.csv`` were recorded again from this run's
layouts (``signoff run --record`` on the checks that give them). The next
``make signoff`` runs the post-route ECO stage on both revisions. The
status read path and the butterfly's sum need a register each (an RTL change
with this run as its reason), and the twiddle copy needs copies by
multiplier.
