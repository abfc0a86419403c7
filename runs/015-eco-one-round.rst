Run 015: the post-route ECO with one round, revision B
======================================================

The ECO stage of commit 0224d2a with its second round left out, on run
014's routed revision B (``b/6_final.*`` copied into a clean clone), 6
threads, then the final report and GDS, and ``signoff run
signoff/rfi_canceller_b.toml --only routing,drc,slack,electrical,clocks``.
The question was whether the routing markers of run 014 came from the
second round's reroute of the changed nets. It took 47 minutes to the GDS.

The first round gave the same figures as in run 014, so the run repeats
exactly at a fixed thread count::

    after  slow  setup  -0.695 ns  TNS   -8.068 ns  hold   0.165 ns  TNS   0.000 ns  slew   2  cap   6  fanout   9

Sign-off's routing check still read about 10,000 markers in each tile
(10,034, 10,024 and 10,019, against 28 on the flow's own layout), so the
second round is not the cause. The first round routes the whole block again
inside the ECO's session and then runs the antenna loop, whose detailed
routing reads back the wires just written; either can leave them. Sign-off's
timing on this layout: setup -0.695 ns (32 endpoints), 2 slew and 6
capacitance pins over (up to 610 fF on ``u_fft/multiplier_sum[5]``), clocks
pass. ``drc`` was stopped before it ended, to land. ``flow/eco.tcl`` keeps
both rounds, since the second gains 0.15 ns in revision A and clears its
electrical misses.
