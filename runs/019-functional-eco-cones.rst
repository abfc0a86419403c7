Run 019: release 1.1 as a functional ECO on run 018's revision A
================================================================

Release 1.1's patch (``eco/release-1.1.patch``) synthesized with revision
A's settings (``make eco-synth``), compared with release 1.0's netlist
endpoint by endpoint (``make eco-cones``), and brought into run 018's
revision A after its post-route ECO (``make functional-eco REVISION=a``),
at 6 threads beside other runs.

Cone comparison
---------------

Both netlists were flattened by Yosys. Each endpoint's cone was compared by
structure, then by random values, then by an ABC proof, and nets of the new
cones were matched to old nets of the same function where one exists::

    old: 92780 cells, 17075 endpoints (build/eco/release_1.0.blif)
    new: 89088 cells, 17924 endpoints (build/eco/release_1.1.blif)
    endpoints: 17924 in the new netlist, 14210 with equal cones, 1748 changed
    changed: 1748, of which 1125 are new
    new cones: 40108 cells and 41600 nets; equal to an old net: 4853 by structure, 11916 by function, 6153 inverted
    cells to copy: 13835, and 1014 inverters

Every endpoint outside the slots and the allocator proved equal. The changed
ones are the taps of all three slots (their accumulation and window), slot
0's error, the window centres, the command bus and the allocator's second
seed. Even with every net that an old one could stand for taken over, 13,835
cells of the new cones had to be copied, because the accumulation of every
tap part is new logic.

The stage
---------

::

    registers removed: 92
    dead gates removed: 16556
    clock pins connected: 375, new leaf buffers: 56
    new flip-flops scanned: 375
    chains after: 712 727 644 718 743 755 723 88 flip-flops
    cells added: 15304 (375 flip-flops), removed: 16648, moved: 0
    nets rerouted: 18965, of which 3661 had wires

Legalization with every old cell locked moved the new cells by 2.5 um on
average and 192.8 um at most, and the wire length estimate grew by 6%. The
first attempt stopped in the incremental global route (``updateDirtyRoutes``
crashed with the 16,000 removed cells), and the second opens the incremental
route only after the edits, marking the changed nets by taking a pin off and
putting it back. It was still in its detailed route, with 5,297 violations at
30%, when this record was written; its routing, timing and sign-off were not
reached.

Decision
--------

The change replaces 16,648 of release 1.0's cells with 15,304 new ones,
about 17% of the block and far more than the few percent that an ECO on a
routed layout should touch. Release 1.1 is therefore also laid out again from
the patched netlist on release 1.0's outline, pins and grid (``make
rebuild-both``, ``eco/config_a.mk`` and ``eco/config_b.mk``), with the
revision's own flow and post-route ECO. Release 1.0 still builds unchanged
with ``make signoff``. That rebuild is run 020.
