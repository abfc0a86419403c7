Run 011: the post-route ECO on run 010's revision B
===================================================

The ECO stage of commit 06bf2d9 (``flow/eco.tcl``, two rounds) on revision
B's routed database from run 010, in a clean clone of commit 6a1ac47 with run
010's ``b/6_final.*`` copied in, 5 threads, then the flow's final report and
GDS (``make build/flow/results/ihp-sg13g2/rfi_canceller/b_eco/6_final.gds
REVISION=b``). It took 75 minutes, most of it the first round's full reroute,
while sign-off of run 010 shared the machine. Revision A was not run.

Cause
-----

In run 010 the flow's repair had ended at -0.000 ns on global-route wires,
and routing left revision B at -1.890 ns, 129 slew and 73 capacitance pins
over, and hold misses at SRAM inputs. The repair had never seen the routed
wires.

Figures
-------

From ``eco.rpt`` (OpenRCX extraction scaled by 1.12 and 0.88, as sign-off
reads it):

.. code-block:: text

   before slow  setup  -1.890 ns  TNS  -48.519 ns  hold  -0.156 ns  slew 129  cap  73  fanout  10
   before fast  setup   3.635 ns  TNS    0.000 ns  hold  -0.151 ns  slew   0  cap  38  fanout  10
   round1 slow  setup  -0.331 ns  TNS   -2.430 ns  hold   0.284 ns  slew  15  cap  12  fanout   1
   round1 fast  setup   3.632 ns  TNS    0.000 ns  hold   0.085 ns  slew   0  cap   2  fanout   1
   after  slow  setup  -0.018 ns  TNS   -0.035 ns  hold   0.306 ns  slew  13  cap   8  fanout   0
   after  fast  setup   3.632 ns  TNS    0.000 ns  hold   0.098 ns  slew   0  cap   2  fanout   0

The first round rerouted all 94,561 signal wires (891 nets changed); the
second changed 121 nets and rerouted 82 wires. Detailed routing ended with no
violation in both rounds.

``signoff run signoff/rfi_canceller_b.toml --only timing`` on the ECO's
database agrees::

    fail setup/func/slow_1p08V_125C: -0.017851 ns (at least 0), u_fft/a_real[8][1]$_DFF_P_/Q
         to u_fft/write_data_even[23]$_DFF_P_/D; 3 of 9921 endpoints miss, by 0.03 ns in all
    fail slew/func/slow_1p08V_125C: 13 pins over; worst u_fft/imag_sum[10]$_DFF_P_/D 3.452 ns
    fail capacitance/func/slow_1p08V_125C: 8 pins over; worst hold38446/X 522.2 fF (at most 300)
    figures: setup_slack_ns=-0.017851 hold_slack_ns=0.098438

.. list-table::
   :header-rows: 1

   * - Revision B
     - Run 010, no ECO
     - After the ECO
   * - Setup, slow corner
     - -1.890 ns, 89 endpoints
     - -0.018 ns, 3 endpoints
   * - Hold, worst corner
     - -0.156 ns
     - +0.098 ns
   * - Slew pins over, slow
     - 129
     - 13
   * - Capacitance pins over, slow / typical / fast
     - 73 / 61 / 38
     - 8 / 2 / 2

The ``clocks`` check also failed in that sign-off run, only because the clone
still carried run 010's stale pending row for it.

Open
----

This is a partial run: the ECO has not yet run inside a ``make signoff``,
revision A was not run, and the ECO's database was judged only by the timing
checks named above. The capacitance misses left are hold delay cells that
the repair put on long nets, and the slew misses are on the butterfly's sum
in the frame band; a third round, or hold cells placed at the load end, is
the next step.
