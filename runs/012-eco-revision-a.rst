Run 012: the post-route ECO on run 010's revision A
===================================================

The ECO stage of commit cfa294b (``flow/eco.tcl``, two rounds) on revision
A's routed database from run 010, with run 010's ``a/6_final.*`` copied into
the build folder, 5 threads, then the flow's final report and GDS (``make
build/flow/results/ihp-sg13g2/rfi_canceller/a_eco/6_final.gds REVISION=a
NUM_CORES=5``). ``make -n`` showed beforehand that nothing of the flow would
run again. ``make eco`` would not do here, because its prerequisite
``final`` starts the flow from synthesis when the earlier stages' files are
missing.

The ECO took 68 minutes: 43 for round 1 (27 of them the full detailed route
and 5 the reroute after antenna repair), 23 for round 2 (two reroutes of
about 5 and 6 minutes) and 2 for fill and the last extraction. The final
report and GDS took 6 minutes more. A trial of the next ECO on revision B
(below) shared the machine with 4 threads.

Cause
-----

Run 010 left revision A at -1.266 ns of setup on 239 endpoints (the FFT
engine's status flags read by the bridge across the die), -0.049 ns of hold,
29 slew and 46 capacitance pins over, and 0.603 ns of skew between port
registers.

Figures
-------

From ``eco.rpt``:

.. code-block:: text

   before slow  setup  -1.266 ns  TNS -142.101 ns  hold  -0.049 ns  TNS  -0.410 ns  slew  29  cap  46  fanout   8
   before fast  setup   3.796 ns  TNS    0.000 ns  hold  -0.071 ns  TNS  -0.884 ns  slew   0  cap  11  fanout   8
   round1 slow  setup  -0.690 ns  TNS   -4.876 ns  hold   0.242 ns  TNS   0.000 ns  slew   0  cap  16  fanout   3
   round1 fast  setup   3.788 ns  TNS    0.000 ns  hold   0.074 ns  TNS   0.000 ns  slew   0  cap   0  fanout   3
   after  slow  setup  -0.601 ns  TNS   -3.137 ns  hold   0.242 ns  TNS   0.000 ns  slew   0  cap  14  fanout   1
   after  fast  setup   3.788 ns  TNS    0.000 ns  hold   0.101 ns  TNS   0.000 ns  slew   0  cap   0  fanout   1

Round 1 resized 32 cells and added 21 buffers for slew and capacitance,
resized 79 cells for setup and added 230 hold buffers, then rerouted all
95,778 signal wires (894 nets changed). Round 2 added 7 buffers and 5 hold
buffers and rerouted 99 wires. Both rounds ended with no routing violation
and no antenna violation.

``signoff run signoff/rfi_canceller_a.toml --only timing -j 4 --out
build/so_timing_a`` on the ECO's database:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.60083 ns (at least 0), u_fft/pair_q_even_word[23]$_DFF_P_/Q
        to u_fft/weight_difference[10]$_DFF_P_/D; 18 of 9921 endpoints miss, by 3.137 ns in all
   fail capacitance/func/slow_1p08V_125C: 14 pins over; worst hold38152/X 349.7 fF (at most 300),
        hold38118/X 331.1 fF (at most 300)
   fail capacitance/func/typ_1p20V_25C: 1 pins over; worst hold38152/X 312.6 fF (at most 300)
   fail port_skew/func/slow_1p08V_125C/clk: 0.61954 ns (at most 0.5), g_slot[1].u_slot/
        g_notched.g_section[1].error_held_q[12]$_DFFE_PN0P_/CLK at 2.839, mean 3.459;
        19 of 72 port registers over
   figures: period_ns=8.333 setup_slack_ns=-0.60083 hold_slack_ns=0.087014

Slew and hold pass at every corner in both modes. The setup misses left are
in the butterfly's multiplier (``pair_q_even_word`` to
``weight_difference``). The first round rerouted the clock nets with the
rest, and port register skew grew from 3 to 19 registers over the limit.
The capacitance misses are of the kind that run 011 left in revision B:
hold38152 was already at 344.9 fF in run 010, and the rest are flip-flop
outputs and buffers on long nets.

.. list-table::
   :header-rows: 1

   * - Revision A
     - Run 010, no ECO
     - After the ECO
   * - Setup, slow corner
     - -1.266 ns, 239 endpoints
     - -0.601 ns, 18 endpoints
   * - Hold, worst corner
     - -0.049 ns
     - +0.087 ns
   * - Slew pins over, slow
     - 29
     - 0
   * - Capacitance pins over, slow / typical / fast
     - 46 / 27 / 11
     - 14 / 1 / 0
   * - Port register skew, clk
     - 0.603 ns, 3 of 72 registers
     - 0.620 ns, 19 of 72 registers

The session ended with an error after it had written and renamed
``6_1_fill.odb``::

    Error: eco.tcl, 197 Ambiguous command name "s"

``flow/eco.tcl`` had been edited while the run was going on. OpenROAD reads
its script a line at a time, so after the last line of commit cfa294b it read
on into the new text. Every command of cfa294b had run by then, so the
final report and GDS were made from that database by running the same make
target again. A script must not be edited while the ECO runs it.

Capacitance left on hold delay cells
------------------------------------

Run 011 left revision B with hold38446/X at 522 fF. That cell was not placed
by the ECO. The flow's own hold repair put it beside its driver (the
tracker's ``history[15]``, which also feeds ``hist1``'s data input), and it
drives a scan input of ``u_fft/g_bank[2].read_address[7]`` 373 um away. Run
010's sign-off already read 484 fF there. On run 011's database with its
extracted wires, ``repair_design`` found 17 slew and 44 capacitance
violations and changed nothing::

    final |     +0.0% |       0 |       0 |            55 |         0

It buffers from a Steiner estimate at the platform's 0.17 fF/um, where the
nets left over the limits read 0.4 to 1.4 fF/um once extracted (net38443 has
288 fF of its 464 fF as coupling), and a 1x delay cell or gate cannot be
resized within its footprint. A second ``repair_design`` after hold repair,
or a third round of it alone, would therefore leave them as they are.

Commit be2a05f gives each driver that is still over the slew or capacitance
limit after ``repair_design`` a chain of ``sg13g2_buf_4`` repeaters, spaced
evenly toward its loads, with one stage for each share of the limit less the
repair margin. On run 011's database it placed 13 repeaters on the 12 nets
over the limits (two on hold38446's net, one on each SRAM output over
64 fF). That trial rerouted the block, but it was stopped after 60 minutes in
the third reroute after antenna repair, so it gave no extracted figures.

Open
----

* The repeater step has not yet run in a full ECO, so its effect on the
  capacitance misses is not measured.
* Port register skew got worse, most likely because round 1 destroys and
  reroutes the clock nets too. Keeping the clock wires was not tried.
* Setup still misses by 0.601 ns on 18 endpoints.
* The ECO has not yet run inside a ``make signoff``, and the ECO's database
  was judged only by sign-off's timing checks.
