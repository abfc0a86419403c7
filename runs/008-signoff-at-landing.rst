008: make signoff at the landed flow
====================================

This is ``make signoff SIGNOFF_CORES=7`` from a clean clone of commit
5f2b080, the flow of run 007 with the scan stitch's port buffers added. It
repeats run 007 on the same RTL and shows the whole target running from the
repository as it stands.

.. image:: 008-revision-a.png

Revision A (above) and revision B (below).

.. image:: 008-revision-b.png

Both layouts routed with no overflow and no router violation. The feed points
that the run wrote again from the final straps equal the committed ones.
The port buffers cleared ``port_buffers``; the other misses are those of run
007 with slightly different figures, because the extra buffers and the
thread count moved the placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - A, run 007
     - A, run 008
     - B, run 007
     - B, run 008
   * - Setup slack, slow corner (ns)
     - -3.445
     - -3.462
     - -0.726
     - -0.612
   * - Failing setup endpoints
     - 81
     - 96
     - 31
     - 25
   * - Hold slack, worst corner (ns)
     - -0.077
     - -0.044
     - -0.222
     - -0.159
   * - Clock-pin slew at typical (ps)
     - 193
     - 221
     - 199
     - 182
   * - Skew at port registers (ns)
     - 0.227
     - 0.218
     - 0.153
     - 0.156
   * - Static IR drop
     - 0.064%
     - 0.075%
     - 0.076%
     - 0.065%
   * - Final utilization
     - 57.19%
     - 57.17%
     - 63.36%
     - 63.41%
   * - Unbuffered scan ports
     - 9
     - 0
     - 7
     - 0

Revision B ends in SIGNOFF OPEN, with every failure on the pending list.
Revision A ends in SIGNOFF FAIL only because its ``record`` check found 6,218
endpoints under exceptions against the 6,210 recorded from run 007 (the port
buffers add paths); that figure was recorded again afterwards. The project's
scripts gave the same results as in run 007.
