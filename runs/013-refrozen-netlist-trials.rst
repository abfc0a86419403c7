Run 013: the netlist frozen again, and two frame band heights
==============================================================

Placement and global route of both revisions on the netlist of commit
10aae42, in two clean clones: one with the frame band at its 150 um floor
(commit c0b7334, the layout rules of run 010 with the new clock steps), one
with the band sized for the FFT engine over its banks' width, 209 um
(commit 31fb7cd). Each revision ran with 3 to 5 threads, to global route
with the flow's repair. Nothing was routed in detail, and no sign-off check
ran on these layouts.

What changed in the netlist
---------------------------

Run 010's misses led to three changes. Each passed the function checks on
its own (all 12 bench runs, mutants 29 of 30 and 19 of 20, coverage) before
it was merged; the merged RTL is first checked in the next ``make
signoff``:

* The register file registers the units' busy flags into one idle flag
  ahead of STOPPED and the access check. Run 010's worst path in revision A
  (-1.266 ns) ran from the FFT engine's ``frame_b_due`` through STOPPED and
  the access check into the bridge, across about 1 mm in one cycle.
* The butterfly keeps its products in carry-save form until each sum, and
  registers the sums before saturation. Run 010's worst path in revision B
  (-1.890 ns) was the three-operand sum after the products. The schedule
  grows from 7,397 to 7,417 of 8,192 cycles.
* The twiddle table word has two copies, one for the multipliers and one
  for the port to the register file and the allocator. The single copy had
  both loads and was placed between them, with up to 512 fF on its outputs.

Synthesis gives 77,876 cells (92,987 as sign-off counts them), and the
outlines change by less than 4 um.

Frame band height
-----------------

At 150 um the FFT engine filled the band between its banks, and 23% of it
went under the south row, beside the tracker (1,939 cells in revision A,
among them the multipliers' carry-save rows). The global placer counts
those wires straight through the macro rows. The router takes them round:
in run 010's revision B one product register's net had 2,045 um of global
route guides, 217 fF by the flow's estimate and 410 fF once extracted.

A band sized for the engine over its banks' width alone (209 um) kept the
engine in it, but slot 0 then grew through the west channel into the free
part of the band under the capture buffers, and its error sections could
not be repaired at global route in revision B::

    final |  35 | 1010 | 503 | 0 | 294 | +0.4% | -1.801 | -114.0 | -22.9 | 27 | g_slot\[0\].u_slot/g_notched.g_section\[1\]
    [WARNING RSZ-0062] Unable to repair all setup violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - 150 um, A
     - 150 um, B
     - 209 um, A
     - 209 um, B
   * - FFT cells outside the frame band
     - 23.4%
     - 23.4%
     - 3.5%
     - 1.8%
   * - Slot 0 cells in the frame band
     - 0%
     - 1.6%
     - 0%
     - 9.9%
   * - Band density at placement, frame / slot
     - 41.7% / 46.9%
     - 52.7% / 52.4%
     - 40.6% / 47.5%
     - 52.1% / 53.4%
   * - Setup at placement, worst class
     - -0.231 (slot loop)
     - -0.372 (slot loop)
     - -0.455 (slot loop)
     - -1.486 (slot 0)
   * - Setup after global-route repair
     - -0.069 ns, 71 endpoints
     - -0.398 ns, 35 endpoints
     - -0.146 ns, 103 endpoints
     - -1.801 ns, repair gave up
   * - Global-route overflow
     - 0
     - 0
     - 0
     - 0

The band stays at 150 um, and the FFT engine's part under the south row is
left to the repair after routing, which sees the routed wires. Note that the
flow's global-route estimate reads the long detoured nets at about half
their extracted capacitance, so the 150 um figures are the more optimistic
of the two.

.. image:: 013-band-150-revision-b-units.png

Revision B at placement with the 150 um band: the FFT engine (blue) under
the south row, beside the tracker. ``013-band-209-revision-b-units.png``
shows the 209 um band, with slot 0 (red) in the band's west part.

Clock tree
----------

The 150 um layouts carried the two new steps after the tree: clock gates
next to their trees' root buffers, and port registers brought to the mean
arrival. On run 010's placement of revision A they took the worst port
register from 0.653 to 0.246 ns off the mean at global route (72 registers,
0.5 ns allowed), and the tree's span from 2.91 to 5.54 ns down to 2.56 to
3.78 ns. They add about 700 hold buffers.
