Run 018: make signoff of release 1.0 from a clean checkout
==========================================================

``make signoff`` in a clean clone of commit 06909b1 (the locked limits with
each revision's outline as goals, the netlist frozen at 10aae42, the flow
and ECO of release 1.0), with an empty build folder, an empty ``HOME`` and 7
threads for each revision, started once and left alone. It ran from 02:07 to
05:13, 3 h 6 min:

.. list-table::
   :header-rows: 1

   * - Step
     - Revision A
     - Revision B
   * - Synthesis (A's netlist serves both)
     - 2 min
     -
   * - Layout to GDS
     - 88 min
     - 94 min
   * - Post-route ECO
     - 23 min, one round
     - 44 min, two rounds and one antenna repair
   * - ``signoff``, views, our own scripts
     - about 46 min for both together
     -

Every layout figure is the same as run 017's, to the last digit that the
reports print: the ECO's rounds ended at +0.109 ns (A) and +0.039 ns (B) of
setup and +0.073 and +0.092 ns of hold at the fast corner, as before. Run
017 was assembled from three starts of ``make signoff`` in one clone while
the ECO was fixed, so this is the first single pass that rebuilds release 1.0
from the repository alone.

Result
------

``make signoff`` reported 29 of 30 steps passing::

    FAIL  signoff-a                exit 1, log build/steps/signoff-a.log
    steps: 29 passed, 1 failed

``signoff`` on revision B gave SIGNOFF PASS (29 checks passed). On revision A
every check passed but ``record``::

    FAIL  record       20 of 21 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect_ratio
    SIGNOFF FAIL rfi_canceller_a (not signed off): 28 passed; failed: record

The locked limits gained revision A's die aspect ratio as a goal in 06909b1,
after run 017's recording, so the recording had no value to hold the figure
to. Revision B's new goal (the die height) was already a recorded figure. The
measured ratio is 2.4856, inside the goal's 2.4 to 2.6. ``signoff run
signoff/rfi_canceller_a.toml --only placement,goals --record`` on the same
layout added that one row to ``runs/signoff.csv`` (commit 1ea337f) and
changed no other.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 017, A
     - Run 018, A
     - Run 017, B
     - Run 018, B
   * - Setup, slow corner
     - +0.109 ns
     - +0.109 ns
     - +0.039 ns
     - +0.039 ns
   * - Hold, worst corner
     - +0.073 ns
     - +0.073 ns
     - +0.057 ns
     - +0.057 ns
   * - Power, workload
     - 79.7 mW
     - 79.7 mW
     - 79.6 mW
     - 79.6 mW
   * - Wire length
     - 4.40 m
     - 4.40 m
     - 4.46 m
     - 4.46 m
   * - Utilization, start to final
     - 51.00 to 58.70%
     - 51.00 to 58.70%
     - 56.00 to 64.23%
     - 56.00 to 64.23%
   * - Die
     - 2,978.40 x 1,198.26 um
     - the same
     - 2,712.96 x 1,198.26 um
     - the same

Our own scripts passed in the same run: utilization, pins of B against A,
TopMetal2 spacing, scan shift through the 8 chains of both netlists,
four-state simulation of the RTL and both netlists, the latency of both
netlists (9 cycles, 12 minutes), revision B's abstract against A's, and every
damaged case failing as it must. The views of both revisions were written.

.. image:: 018-revision-b-units.png

Revision B after the post-route ECO, coloured by unit;
``018-revision-a-units.png`` shows revision A. Both pictures are the same,
byte for byte, as run 017's, since the layouts are.

Release run
-----------

At commit 1ea337f (the recorded ratio added; every flow input as in
06909b1), ``signoff run --release`` of both configurations on these layouts
in the same clone::

    SIGNOFF PASS rfi_canceller_a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rfi_canceller_b: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Port register skew read 0.132 and 0.166 ns, clock-pin slew 76 and 66 ps and
static IR drop 0.117 and 0.105%, as in run 017. ``lock`` is not applicable
in the clone, and ``signoff lock`` in the checkout gives LOCK PASS.

These layouts are the start of release 1.1's functional ECO.
