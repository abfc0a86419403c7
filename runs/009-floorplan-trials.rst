Run 009: floorplan for the frozen netlist
=========================================

Trials of both revisions through placement, clock tree and global route, to
judge the new floorplan before the RTL freeze and on the frozen netlist
(commit cd9686f, 77,798 cells without synthesis buffers). Each was run with
``flow/`` at the commit named, 5 to 7 threads, and judged with ``make
reports`` (timing by path class on the stage's own wires, band densities and
the unit picture) and the clock-pin report.

Cause
-----

In run 008 the FFT engine had 933 cells below the middle SRAM row and slot 2
had 5,491 cells in the frame band. Their wires ran round the rows, which block
Metal1 to Metal4, and that gave revision A's setup (-3.462 ns), slew and
capacitance misses. The rows had been drawn for 4,500-cell slots; the slots
are now 80% of the logic.

Fix
---

The macros of the frame path now stand in three rows in the north-west: the
north row with pins south, the middle row facing it across the frame band,
and the south row back to back under the middle row with pins south, over
the tracker and allocator. The slot band is free of macros from the west
pins to the east pins and runs up the east column. A west channel between
the bands carries every wire from one to the other. The floorplan check
now gives each unit's share outside its band.

What was tried
--------------

* Inclusive placement regions for capture and the FFT (commit 61265b5's
  parent). With boxes that leave out the macros, the global placer counted
  every fixed instance of the core against the region::

      [INFO GPL-0015] Region area:                364081.430 um^2
      [INFO GPL-0017] Fixed instances area:       1134201.398 um^2
      [INFO GPL-0019] Utilization:                   -18.619 %
      [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

  With one box round all three rows the global placement converged, but the
  detailed placer stopped (``[ERROR DPL-0017] cannot place instance
  u_fft/_12510_``), and with the region released before legalization the
  butterfly's products read -10.929 ns at placement: the cells had been
  spread over the band's pockets. Regions were dropped.
* A west channel of 190 um. Revision B's global route overflowed there by 14
  tracks, where slot 0 filled the channel (``GRT-0116``).
* The channel held to 25% of cells by a partial blockage. The placer left it
  empty and split slot 0 round it into the frame band's west end: the slot
  loop read -3.153 ns at placement.
* The kept floorplan (commit d99d1b8): channel 240 um, no blockage, frame band
  sized over its whole width (150 um floor) after design review S13.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Trial
     - Revision
     - FFT outside its band
     - Other units outside
     - Slot loop at placement (ns)
     - Butterfly at placement (ns)
     - Global route overflow
   * - Run 008 floorplan
     - A
     - 933 cells under the middle row
     - slot 2: 5,491 cells in the frame band
     -
     -
     - 0
   * - Rows, channel 110 um, old netlist
     - B
     - 11.6%
     - regs 12.9%, slot 2 4.6%
     - -0.109
     - 0.044
     - 5 at the channel mouth
   * - Channel 190 um, FFT pin registers
     - B
     - 2.0%
     - regs 13.8%, slot 0 6.3%
     - -0.176
     - 0.312
     - 14 in the channel
   * - Channel held to 25%
     - B
     - 2.2%
     - slot 2 9.4%, regs 8.7%, slot 0 6.0%
     - -3.153
     - 0.404
     - not routed
   * - Kept floorplan, frozen netlist
     - A
     - 20.1%
     - none over 1%
     - -0.155
     - 0.341
     - 0
   * - Kept floorplan, frozen netlist
     - B
     - 22.2%
     - slot 0 2.8%
     - -0.232
     - 0.484
     - 0

With the kept floorplan, revision B's band densities at placement are 51.7%
(frame) and 52.6% (slot). After the clock tree its clock pins reach at most
102 ps at the slow corner (run on placement wires), and after global route
and the flow's repair its setup slack was -0.000 ns, with 0 overflow on every
layer. Revision A's global route also ended with 0 overflow. Both trials were
stopped during hold repair, before detailed routing.

.. image:: 009-revision-b-units.png

Revision B at placement, coloured by unit: slot 0 red, slot 1 orange, slot 2
olive, FFT blue, capture cyan, tracker green, allocator purple, registers grey
and bridge black. The density picture is ``009-revision-b-density.png``.

Open
----

About a fifth of the FFT engine, the end of its readout, is placed under the
south row beside the tracker in both revisions. Its wires to the banks run
through the west channel or the east column. The floorplan check bounds each
unit's share outside its band at 25%, which this passes; a tighter bound would
need the readout's boundary registered at the tracker, an RTL change after the
freeze.
