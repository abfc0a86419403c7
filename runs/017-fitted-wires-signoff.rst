Run 017: make signoff with fitted wire capacitance and the incremental ECO
=========================================================================

``make signoff`` in a clean clone of commit b6ac1a1, with the netlist frozen
at 10aae42, 7 threads for each revision. New against run 014: the layer
capacitances fitted in run 016 (``flow/wire_rc.tcl``), flip-flops more than
300 um from their clock buffer moved behind a leaf buffer of their own, and
the post-route ECO that extracts in a separate process and reroutes only
changed nets.

The ECO was changed three times while the layouts ran, and ``make signoff``
was started again each time in the same clone after a fast-forward to the
new commit. Synthesis and both layouts stayed up to date from the first
start, since none of their inputs changed, and only the ECO and what follows
it ran again:

.. list-table::
   :header-rows: 1

   * - Start
     - Commit
     - What happened
   * - 1
     - b6ac1a1, then 3f1f004 and 5e1d730 pulled before the ECO
     - synthesis, layouts (98 and 102 minutes); stopped as the ECO began, to
       take the fix for RSZ-0074 found in run 016
   * - 2
     - c166177
     - A's ECO passed timing in one round; B's ECO crashed in detailed
       routing's pin access in its second round (signal 11, in
       ``FlexPA::genPatternsGC``); stopped
   * - 3
     - d3f52ef
     - path repeaters also on 1x cells with over 50 fF of wire (B's worst
       path after the first round); the run recorded here

Global route and routing
------------------------

With the fitted capacitances, the repair after global routing saw the long
wires: revision A started at -1.223 ns and ended at -0.035 ns, revision B
started at -2.984 ns and ended at -1.554 ns in slot 0's product tree. Once
routed and extracted at sign-off's corners (the ECO's first figures), the
layouts were far closer to that estimate than in run 014::

    run 014  A  before slow  setup  -0.992 ns  TNS  -26.076 ns
    run 017  A  before slow  setup   0.017 ns  TNS    0.000 ns  hold  -0.021 ns  slew  4  cap  3
    run 014  B  before slow  setup  -2.719 ns  TNS  -67.630 ns
    run 017  B  before slow  setup  -0.989 ns  TNS   -2.649 ns  hold  -0.005 ns  slew  7  cap  7

Post-route ECO
--------------

::

    A  round1 slow  setup   0.109 ns  TNS   0.000 ns  hold   0.215 ns  slew   0  cap   0
    A  round1 fast                                    hold   0.073 ns
    B  round1 slow  setup  -0.502 ns  TNS  -5.874 ns  hold   0.145 ns  slew   0  cap   0
    B  round2 slow  setup   0.039 ns  TNS   0.000 ns  hold   0.146 ns  slew   0  cap   0
    B  round2 fast                                    hold   0.093 ns

Revision A needed one round (182 nets rerouted) and no antenna repair.
Revision B took 17 and 13 repeaters on long wires of failing paths in its two
rounds (466 and 35 nets rerouted) and 25 diodes after the last round.

Sign-off
--------

``signoff`` on both configurations, inside ``make signoff``: every check
passed on both revisions except four, which failed only because their rows
were still on the pending list (``nothing fails under the pending row ...:
remove the row``: slack, clocks, routing and DRC in A; slack, electrical,
routing and DRC in B), and ``record``, which held the figures to run 010's
recording. The pending list was then emptied, the figures recorded again
from this layout with ``--record``, and the release run of both
configurations followed (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 014, A
     - Run 017, A
     - Run 014, B
     - Run 017, B
   * - Setup, slow corner
     - -0.437 ns (21)
     - +0.109 ns
     - -1.580 ns (20)
     - +0.039 ns
   * - Hold, worst corner (fast)
     - +0.083 ns
     - +0.073 ns
     - +0.016 ns
     - +0.057 ns
   * - Slew / capacitance pins over
     - 0 / 0
     - 0 / 0
     - 0 / 1
     - 0 / 0
   * - Port register skew (limit 0.5 ns)
     - 0.122 ns
     - 0.132 ns
     - 0.217 ns
     - 0.166 ns
   * - Clock-pin slew, typical (limit 150 ps)
     - 248 ps
     - 76 ps
     - 62 ps
     - 66 ps
   * - Clock skew, all registers, slow
     - 0.778 ns
     - 0.885 ns
     - 1.090 ns
     - 1.041 ns
   * - Routing markers / DRC errors
     - 19,518 / 4
     - clean / 0
     - 19,441 / 7
     - clean / 0
   * - Static IR drop
     - 0.115%
     - 0.117%
     - 0.100%
     - 0.105%
   * - Power, workload
     - 79.2 mW
     - 79.7 mW
     - 79.3 mW
     - 79.6 mW
   * - Utilization, start to final
     - 51.00 to 58.50%
     - 51.00 to 58.70%
     - 56.00 to 64.04%
     - 56.00 to 64.23%
   * - Wire length
     - 4.38 m
     - 4.40 m
     - 4.44 m
     - 4.46 m

Our own scripts, in the same ``make signoff``: utilization (above), pins of
B against A (139 west and south pins equal, 29 east pins in order at the same
heights), TopMetal2 spacing (no TopMetal2 shapes), scan shift through 8
chains (7 of 677 and one of 88 flip-flops, 805 cycles) on both netlists,
four-state simulation of the RTL and both netlists, latency of 9 cycles in
both netlists against the bound of 9, and every damaged case failing as it
must. The views and revision B's abstract check failed inside ``make
signoff`` (STA-0107: ``flow/wire_rc.tcl`` set the fast corner in the views'
one-corner sessions); after the fix (5b7b0b9) they were run again on the
same layouts with the same make targets.

Band densities after the ECO (``flow/band_density.tcl``): frame band 51.7%
(A) and 63.5% (B), slot band 51.1% and 57.4%; the FFT engine still has 23.7%
(A) and 24.3% (B) of its cell area outside the frame band, now without a
setup miss.

.. image:: 017-revision-b-units.png

Revision B after the ECO, coloured by unit. ``017-revision-a-units.png``
shows revision A, and ``017-revision-a.png`` and ``017-revision-b.png`` the
density.

Release 1.0
-----------

At commit 6f485f0 (the emptied pending list and the figures recorded from
these layouts; the flow and the ECO as in d3f52ef, the views' fix in
5b7b0b9), ``signoff run signoff/rfi_canceller_a.toml --release`` and the same
for revision B, on run 017's layouts in the same clone::

    SIGNOFF PASS rfi_canceller_a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rfi_canceller_b: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in the clone, which has no copy of the locked
limits beside it; ``signoff lock`` in the project's own checkout gives LOCK
PASS. ``record`` passed 21 of 21 figures against the recording of the same
layouts. This is release 1.0 of both revisions.

``scripts/port_timing.tcl`` then set the views' slow-corner port arcs beside
the release run's timing of the same ports; the integration notes give the
figures. Sign-off is harder than the views at every port, by the clock
uncertainty and up to 0.32 ns more (0.43 ns on ``scan_out``).
