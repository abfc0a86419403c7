Run 014: make signoff on the netlist frozen again, with the post-route ECO
==========================================================================

``make signoff SIGNOFF_CORES=7`` from a clean clone of commit 42adf26, with
an empty HOME: synthesis of the RTL frozen at 10aae42, both revisions to GDS
on the 150 um frame band of run 013, the post-route ECO stage on both (its
first run inside ``make signoff``), ``signoff`` on both configurations, the
views and our own scripts. Layouts took 75 minutes, the ECO 80 minutes and
sign-off 18 minutes for each revision, side by side.

Both revisions end in SIGNOFF FAIL. What the netlist and the clock steps
were meant to close is closed: hold, revision A's port register skew and
revision A's slew and capacitance all pass, and 23 (A) and 24 (B) checks
pass. Setup still misses in the FFT engine, and the ECO's reroute broke
``routing`` and ``drc``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 010, A
     - Run 014, A
     - Run 010, B
     - Run 014, B
   * - Setup, slow corner
     - -1.266 ns (239)
     - -0.437 ns (21)
     - -1.890 ns (89)
     - -1.580 ns (20)
   * - Hold, worst corner
     - -0.049 ns
     - +0.083 ns
     - -0.156 ns
     - +0.016 ns
   * - Slew / capacitance pins over, slow
     - 29 / 46
     - 0 / 0
     - 129 / 73
     - 0 / 1
   * - Port register skew, clk (limit 0.5 ns)
     - 0.603 ns
     - 0.122 ns
     - 0.395 ns
     - 0.217 ns
   * - Clock skew, all registers, slow
     - 1.828 ns
     - 0.778 ns
     - 1.746 ns
     - 1.090 ns
   * - Clock-pin slew, typical (limit 150 ps)
     - 77 ps
     - 248 ps (4 pins)
     - 66 ps
     - 62 ps
   * - Routing markers / DRC errors
     - clean / 0
     - 19,518 / 4
     - clean / 0
     - 19,441 / 7
   * - Utilization, start to final
     - 51.00% to 58.52%
     - 51.00% to 58.50%
     - 56.00% to 63.76%
     - 56.00% to 64.04%
   * - Power, workload / IR drop
     - 77.2 mW / 0.087%
     - 79.2 mW / 0.115%
     - 77.3 mW / 0.085%
     - 79.3 mW / 0.100%

The ECO's own report (sign-off's extraction and scaling)::

    A  before slow  setup  -0.992 ns  TNS -26.076 ns  hold -0.008 ns  slew  97  cap  97
    A  round1 slow  setup  -0.589 ns  TNS  -8.933 ns  hold  0.212 ns  slew   1  cap   6
    A  after  slow  setup  -0.437 ns  TNS  -3.120 ns  hold  0.211 ns  slew   0  cap   0
    B  before slow  setup  -2.719 ns  TNS -67.630 ns  hold  0.025 ns  slew 123  cap  59
    B  round1 slow  setup  -0.695 ns  TNS  -8.068 ns  hold  0.165 ns  slew   2  cap   6
    B  after  slow  setup  -1.580 ns  TNS  -6.756 ns  hold  0.162 ns  slew   0  cap   1

Setup
-----

The status read of run 010 and the three-operand sum are gone. The misses
left are inside the butterfly, on the Booth rows and the final adds, the
part of the engine that the placer put under the south row (23% of its
cells, run 013). Their wires go round the macro rows, and the flow's
global-route estimate reads such nets at about two thirds of their
extracted capacitance (run 010's revision B, 2,364 sampled nets: nets over
0.1 pF at a median of 1.32 times the estimate before sign-off's 12%), so
the flow's repair ended at +0.001 ns (A) and -0.320 ns (B) and routing
lost the rest::

    fail setup/func/slow_1p08V_125C: -0.4375 ns (at least 0), u_fft/real_pair[42]$_DFF_P_/Q
         to u_fft/twiddled_real[16]$_DFF_P_/D; 21 of 10213 endpoints miss
    fail setup/func/slow_1p08V_125C: -1.5802 ns (at least 0), u_fft/weight_cos[1]$_DFF_P_/Q
         to u_fft/common_carry_save[15]$_DFF_P_/D; 20 of 10213 endpoints miss

In revision B the ECO's second round made setup 0.9 ns worse: it rerouted
the 127 nets whose pins it had changed, and some of them took longer paths.

Routing and DRC after the ECO
-----------------------------

Sign-off's routing check reads about 10,000 minimum-area markers in each
tile of the ECO's databases, against 11 to 32 in run 010 and 28 in the same
tile of this run's revision B before the ECO (``signoff run ... --only
routing -D variant=b``). The kit's deck finds 4 and 7 Metal2 spacing and
width errors at the places of the spacing markers::

    fail rules/Min_Area/Metal2: 16711 in build/signoff/rfi_canceller_a/routing/violations.txt
    fail rule/M2.b: 4 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.'

The ECO's router reported no violation at the end of either round. Run 015
left the second round out and still read about 10,000 markers a tile, so
the cause lies in the first round: the whole block routed again inside the
ECO's session, or the antenna loop's routing that reads those wires back.
Runs 011 and 012 checked only timing on the ECO's databases, so this was not
seen before.

Clocks
------

The clock gates beside their trees and the port register balancing closed
revision A's port skew (0.603 to 0.122 ns) and cut the skew over all
registers from 1.83 to 0.78 ns. Four flip-flops of the FFT's new port copy
of the table word have a clock-pin slew of 248 ps at the typical corner in
revision A.

What passed
-----------

``rtl``, ``equiv``, ``gatesim`` (12 runs on both netlists), ``bench``,
``coverage``, ``mutants`` (29 of 30 and 19 of 20, the same two survivors as
run 010), ``crossings``, ``lvs``, ``antenna``, ``ir``, ``power``,
``constrained``, ``sdc``, ``grid`` and ``macros`` in both revisions, and
``clocks`` and hold in B. Our own scripts: utilization (51.00% to 58.50%,
56.00% to 64.04%), pins of B against A, scan shift (8 chains of 677 and one
of 88 flip-flops), and the others listed in the step summary below.

Next
----

* The ECO's routing: run 015 shows the markers without the second round, so
  the first round's in-session reroute or its antenna loop is next, each
  checked by ``routing`` and ``drc``.
* The FFT engine's part under the south row: a frame band that holds the
  engine without drawing slot 0 in (run 013), for example a taller band
  between the banks only.
* The port copy's clock-pin slew in revision A.

.. image:: 014-revision-b-units.png

Revision B after the ECO, coloured by unit: the FFT engine (blue) under the
south row beside the tracker, 23.8% of its cells. ``014-revision-a-units.png``
shows revision A, and ``014-revision-a.png`` and ``014-revision-b.png`` the
density.
