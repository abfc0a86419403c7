006: revision B's first global route
====================================

Revision B was floorplanned and placed from the netlist of run 004 (before
the regressor notches) with ``make place REVISION=b``, then taken through the
clock tree and global routing. It is the first layout of the narrowed
outline: core 2,500.80 x 1,096.20 um at 56.00%, a strip of 245.28 um.

.. image:: 006-revision-b-congestion.png

Global routing failed with one track of overflow::

    Metal2          155857         88063           56.50%             0 /  1 /  1
    [ERROR GRT-0116] Global routing finished with congestion.
    violation type: Vertical congestion
        srcs: net:g_slot\[2\].u_slot/net21336 ...
        comment: capacity:17 usage:18 overflow:1
        bbox = (2462.4000, 568.8000) - (2469.6000, 576.0000)

Cause
-----

The overflow lies in the east column, east of the middle row at the height
of its south edge. Vertical wires can cross between the slot band and the
frame band only in the west channel, the middle channel and this column,
because the SRAMs block Metal1 to Metal4. The placer fills the column with
slot 2 from the slot band upwards, in revision A as well (run 005), but B's
column is 170 um wide against A's 416 um. The band densities after the tree::

    band     revision A   revision B
    frame         39.1%        45.5%
    slot          54.8%        57.6%
    east          33.9%        42.2%

Fix
---

Metal4 was 18% used, so the column lacked vertical tracks in the global
router's reckoning rather than in fact. The adjustments that reserve
capacity were lowered step by step and judged at global route:

.. list-table::
   :header-rows: 1

   * - Metal2, Metal3, Metal4 and Metal5 adjustment
     - Overflow
   * - 0.65, 0.5, 0.15 (as before)
     - 1 on Metal2
   * - 0.6, 0.5, 0.15
     - 1 on Metal4, at (2,376, 569)
   * - 0.6, 0.5, 0.1
     - 0

The last is the flow's setting from commit d478888, for both revisions. The
layer adjustments are stored in the database at the floorplan, so a change
in FASTROUTE_TCL alone does nothing to a placed database; these trials set
them again in PRE_GLOBAL_ROUTE_TCL. The detailed route of this layout was not
run, since the netlist was about to change.
