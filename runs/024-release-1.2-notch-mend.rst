Run 024: release 1.2 by one ``make signoff``, with the notch mend
=================================================================

Run 023 left revision B with one DRC marker, M2.b between two corners of
net ``g_slot[2].u_slot/_01489_`` 0.205 um apart against 0.21 um, and no
single ``make signoff`` had passed both revisions. This run adds a notch
mend to ``make eco`` and rebuilds the whole release from a clean clone.

Cause and fix
-------------

The marker lies where a Metal2 wire leaves a stack of Via1 and Via2 on
pin ``_25630_/A2`` and turns west within 0.2 um. The Via2's Metal2
enclosure is 0.21 um wide, the Via1's enclosure and the wire 0.2 um, and the
router put the wire's upright piece 5 nm west of the vias' centre, so the
east side of the outline steps twice by 5 nm. KLayout's
space check pairs the ledge of the lower step at (2663.62, 570.085) with
the inner corner of the turn at (2663.415, 570.13)::

    M2 (... 2663.415,570.13; 2662.46,570.13; 2662.46,575.5; 2662.66,575.5;
        2662.66,570.33; 2663.615,570.33; 2663.615,570.105; 2663.62,570.105;
        2663.62,570.085; 2663.625,570.085; 2663.625,569.795 ...)

Run 023 showed that a plain reroute of the net leaves the same shape at
the same pin (a 10 nm step), and a trial found no free site within two
sites of the pin's cell. The router passes both shapes, since it sees the
enclosure and the wire apart.

``make eco`` now runs ``signoff run --only drc`` on the ECO's GDS, and
``flow/drc_mend.tcl`` fills every marker of a metal space rule whose two
edges lie on one net with a patch of that net's own metal: the bounding box
of its via enclosures and wire pieces of at most three wire widths that
touch the marker. Any other marker stops the stage, and the final report and
GDS are written again from the mended database (ba62eda, 90248b3). On run
023's ``b_eco`` the patch squared the outline off::

    [INFO FLW-0985] g_slot\[2\].u_slot/_01489_: Metal2 patch 2663415 569795 2663625 570330 (dbu)
      for the M2.b marker at 2663415 570085 2663620 570130
    M2 (... 2662.66,570.33; 2663.625,570.33; 2663.625,569.795 ...)

and ``signoff run --only drc`` on that layout found no marker (the only
item that failed was the stale pending row, which bb6acb4 removed).

The run
-------

``make signoff SIGNOFF_ARGS=--record`` ran at 6 threads a revision in a
clean clone of da5c50c, the last commit of run 023. During the global
routing of both revisions the clone was moved to bb6acb4, which adds the
mend and drops the M2.b row from the pending list. Only ``make
eco`` and sign-off read what changed, so every stage that ran used the
inputs of bb6acb4. Times in minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - A
     - B
   * - Synthesis (once)
     - 2
     -
   * - Layout to GDS
     - 87
     - 96
   * - Post-route ECO and notch mend
     - 37
     - 77
   * - ``signoff``
     - 20
     - 19
   * - Views and own scripts (both)
     - 12
     -

The whole run took 3 h 29 min, from 14:34 to 18:03.

The routed databases (``a/6_final``, ``b/6_final``) and revision A's
``a_eco`` came out byte for byte equal to run 023's. Revision B's ``b_eco``
DEF differs from run 023's in one line, the patch::

    NEW Metal2 ( 2663520 569940 ) RECT ( -100 -570 100 0 )
    NEW Metal2 ( 2663520 570062 ) RECT ( -105 -267 105 268 )  ;

The mend's DRC found no marker on revision A (770 s) and the one marker of
run 023 on revision B (691 s)::

    drc_markers: 1 markers
    [INFO FLW-0985] g_slot\[2\].u_slot/_01489_: Metal2 patch 2663415 569795 2663625 570330 (dbu)
      for the M2.b marker at 2663415 570085 2663620 570130

Sign-off
--------

``signoff`` in the run, with ``--record``, passed on both revisions, and its
figures equal run 023's to the last digit, so ``runs/signoff.csv`` was
written with the values that it already held::

    PASS  drc          3 of 3 items passed, 869 s
    SIGNOFF PASS rfi_canceller_a: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rfi_canceller_b: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

``signoff run --release`` then ran in the clone on the same layouts, each in
a folder of its own at 6 threads, beside the run's own scripts::

    SIGNOFF PASS rfi_canceller_a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS rfi_canceller_b: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Our own scripts all passed, with each damaged case failing its check as it
must::

    PASS netlist latency: 9 cycles in both revisions, bound 9 with 3 slots
    PASS pins of revision B against revision A
    PASS abstract of revision B against revision A
    PASS starting and final utilization, a 51.01% to 58.95%, b 56.02% to 64.67%
    PASS scan shift: 8 chains, 849 cycles at 40 ns, 1658 bits compared
    steps: 30 passed, 0 failed

``scripts/port_timing.tcl`` on the views of both revisions printed the same
tables as on run 023's views, so the integration notes keep their port
timing and clock insertion figures.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Revision A
     - Revision B
   * - Setup, slow corner
     - +0.005 ns
     - +0.043 ns
   * - Hold, fast corner
     - +0.081 ns
     - +0.085 ns
   * - Port register skew
     - 0.144 ns
     - 0.126 ns
   * - Clock-pin slew, typical
     - 76 ps
     - 96 ps
   * - Static IR drop
     - 0.085%
     - 0.106%
   * - Power, workload
     - 80.1 mW
     - 79.5 mW
   * - Final utilization
     - 58.95%
     - 64.67%
   * - DRC
     - clean
     - clean (run 023: 1 marker, M2.b)

Not done in this run
--------------------

- The mend was seen on one marker only. Its patch is the bounding box of
  the short shapes at a marker, and nothing but the sign-off run after it
  checks that a patch keeps its distance from other nets.
- The clone was moved to the commit with the mend during global routing, as
  described above, rather than cloned at it.

.. image:: 023-revision-b-units.png

Revision B after the ECO, coloured by unit, from run 023; the layout of
this run differs from it only by the patch.
