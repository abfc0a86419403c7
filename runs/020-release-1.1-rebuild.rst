Run 020: release 1.1 laid out again on release 1.0's outline
===========================================================

``make rebuild-both NUM_CORES=6`` in a clean clone of a302615: the patch
applied to a copy of the sources, synthesized with revision A's settings
(2 minutes), and both revisions laid out from that netlist with
``eco/config_a.mk`` and ``eco/config_b.mk``, beside run 019 and a CI run.
The outline is release 1.0's, as ``eco/outline.tcl`` reports::

    design area before buffer removal     1924272.1 um2
    revision a core area  4.800 3.780 2973.600 1194.480, release 1.0's
    revision a die area   0.000 0.000 2978.400 1198.260, release 1.0's

Revision B stopped in global routing after 44 minutes, with 9 overflows::

    Metal2          207054        126116           60.91%             0 /  1 /  6
    Metal4          526106        124718           23.71%             0 /  1 /  3
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion report puts them at the west edge, x 0 to 22 um and y 554 to
576 um, among slot 0's cells, the ``in_q`` and ``in_i`` nets and the table's
write data, where release 1.0's revision B had no overflow. Revision A
routed globally without overflow and ended the repair after global routing
at -0.322 ns of setup (TNS -55.7 ns), against -0.035 ns for release 1.0 in
run 017, with slot 2's taps (``tap_q``) as the worst endpoints. The tap
paths are the ones that the window lengthens, as the placement estimate of
the patched RTL had shown (0.2 to 0.6 ns worse than release 1.0).

Revision B after the clock tree, coloured by unit (``make reports`` on
``4_cts.odb``): slot 0 fills the west channel between the middle row and the
west edge up to the frame band, 30,847 um2 of its cells in the channel,
which the sample stream and the table's write data cross on their way north.
The band densities were 59.3% (frame) and 57.5% (slot).

.. image:: 020-revision-b-units.png

Revision A was in detailed routing at the end of this round, and its
post-route ECO, sign-off and our own scripts were not reached. Release 1.0's
revision B had as much of slot 0 there (34,719 um2 in run 018's final
layout) and routed, so the picture alone does not settle the cause. Before
the next run, the overflowing nets' paths through the channel need reading
from the failed global route (``5_1_grt-failed.odb``), and the tap paths'
cycle needs the window's depth taken out of
it or repaired, judged at global route in both revisions.

After this record
-----------------

Revision A's part of the run was not cut: it went on in the same clone after
this record was written and ended with status 0. Detailed routing finished at
07:42, and the post-route ECO (variant ``a11_eco``) found the routed,
extracted layout already at +0.013 ns of setup, so the global route's
-0.322 ns had been the estimate's pessimism, as for release 1.0. The ECO's
one round repaired hold and fanout only::

    before slow  setup   0.013 ns  TNS    0.000 ns  hold   0.191 ns  ... fanout   8
    before fast  setup   4.090 ns  TNS    0.000 ns  hold   0.005 ns  ... fanout   8
    after  slow  setup   0.013 ns  TNS    0.000 ns  hold   0.218 ns  ... fanout   0
    after  fast  setup   4.066 ns  TNS    0.000 ns  hold   0.083 ns  ... fanout   0

The GDS was written at 08:21. Run 021 takes this layout as release 1.1's
revision A, since nothing that revision A's layout reads changed after
a302615.
