Run 021: release 1.1's layouts closed and signed off
===================================================

Revision A is run 020's layout (``a11_eco``, commit a302615), which finished
after run 020's record (see there): nothing that revision A's layout reads
changed after a302615. Revision B was laid out again with ``make rebuild-b
NUM_CORES=6`` in a clone of the commit named below, with run 020's patched
netlist and revision A's results copied into its build folder, as the flow
would find them.

Revision B: the west channel
----------------------------

Run 020's global route of revision B overflowed by one track in nine cells at
the mouth of the west channel, between the west edge and the middle macro
row, where the channel meets the slot band (x 0 to 240 um, y 554 to 583 um).
Reading the failed route and the layout gave the cause:

- The channel's cells are slot 0's, and its vertical tracks (Metal2 and
  Metal4) also carry the nets that pass it: the twiddle table's (``wtab``
  faces north, so its address and data from the registers in the slot band
  go round it), the frame capture's and the sample stream's.
- In run 020 the placer put the whole sample register next to the frame
  capture at the channel's north end (run 020's picture, pink), so the 28
  sample inputs from the west pins (y 299 to 429 um) ran north through the
  mouth and the registered samples ran back south to slot 0. Release 1.0's
  revision B had part of the register beside the pins (run 018's picture).
- Release 1.1's revision B has 6.0% more wire than release 1.0's at global
  route (6.28 against 5.93 m), and Metal4 use rose from 107,636 to 124,718
  gcell tracks, so the channel had less to spare.

Three changes, each acting on one of these, in ``eco/config_b.mk``:

1. ``eco/placement_b.tcl`` (before global placement): the sample register's
   167 cells are spread at 45% over rows beside the input pins (x 4.8 to
   104.8 um, y 273.8 to 453.8 um) and fixed for global placement, and
   ``eco/placed_b.tcl`` frees them again after it. The placer's own guide, a
   region with a group, stopped the placer with GPL-0304: it counts the fixed
   area of the whole core against the region's 12,800 um² and sets the
   region's density to zero.
2. The same script holds cell density to 45% at the mouth (x 4.8 to 244.8 um,
   y 530 to 600 um) with a partial blockage, which the placer reads as fixed
   area (4,278 dummy cells, 9,480 um²).
3. With those two, the first global route of this run still overflowed by
   one Metal4 track in three cells 40 um further north (x 115 to 209 um,
   y 598 to 605 um)::

       Metal4          526106        120622           22.93%             0 /  1 /  3

   Metal4 is 23% used over the block, so ``eco/grt_b.tcl`` (before global
   routing) takes its reserve off. The flow keeps the floorplan's layer
   adjustments in the database, so this changes nothing before global
   routing, and the run restarted from the clock tree database.

Global routing then passed without overflow::

    Metal2          207054        130895           63.22%             0 /  0 /  0
    Metal3          370637        223875           60.40%             0 /  0 /  0
    Metal4          606122        112094           18.49%             0 /  0 /  0
    Metal5          679203        154526           22.75%             0 /  0 /  0
    Total          1863016        621390           33.35%             0 /  0 /  0

Repair after global routing started at -2.526 ns (slot 0's adder tree,
``g_tree[0].g_level[8]``) and ended at -0.576 ns (TNS -89.9 ns), against
-2.984 and -1.554 ns for release 1.0's revision B in run 018, which closed
after routing and extraction at +0.039 ns.

Detailed routing ended without violations. The flow's final report read
-0.87 ns; the post-route ECO's extraction read -1.724 ns (TNS -13.5 ns), with
23 slew and 10 capacitance misses, mostly long wires of the FFT's weights
and sums between the north band and the middle row (``u_fft/weight_cos[6]``
with 491 fF). Release 1.0's revision B started its ECO at -0.989 ns. The ECO
needed all three rounds (commit a302615's ``flow/eco.tcl``, unchanged)::

    before slow  setup  -1.724 ns  TNS  -13.500 ns  hold  -0.120 ns  TNS  -0.452 ns  slew  23  cap  10  fanout   5
    before fast  setup   4.115 ns  TNS    0.000 ns  hold  -0.077 ns  TNS  -0.195 ns  slew   1  cap   5  fanout   5
    round1 slow  setup  -0.209 ns  TNS   -1.198 ns  hold   0.200 ns  TNS   0.000 ns  slew   1  cap   0  fanout   0
    round2 slow  setup   0.018 ns  TNS    0.000 ns  hold   0.200 ns  TNS   0.000 ns  slew   1  cap   0  fanout   0
    round3 slow  setup   0.018 ns  TNS    0.000 ns  hold   0.200 ns  TNS   0.000 ns  slew   1  cap   0  fanout   0
    after  slow  setup   0.005 ns  TNS    0.000 ns  hold   0.201 ns  TNS   0.000 ns  slew   1  cap   0  fanout   2
    after  fast  setup   4.047 ns  TNS    0.000 ns  hold   0.085 ns  TNS   0.000 ns  slew   1  cap   0  fanout   2

Rounds 1 and 2 put 35 repeaters on 30 long wires and 8 on 7 nets over their
limits. The slew miss that stayed is on a clock net, which the ECO leaves
alone. ``make rebuild-b`` took 145 minutes from the clock tree database.

Revision B: two mends after the ECO
-----------------------------------

``signoff`` on ``b11_eco`` (a run with its own output folder, not a sign-off)
failed two checks::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst hist1.u_macro/A_CLK 0.6617 ns (at most 0.5952)
    fail slew/func/fast_1p32V_m40C: 1 pins over; worst hist1.u_macro/A_CLK 0.4705 ns (at most 0.38)
    fail output_hold/func/fast_1p32V_m40C: -0.000182 ns (at least 0), u_sample_out/out_i[8]$_DFFE_PN0P_/Q to out_i[8]

The clock tree had given hist1's clock pin, on the macro's south edge, to
the leaf buffer ``clkbuf_leaf_5_clk`` at (1837, 885) um, north of the
middle row, so its wire ran round two macros. ``eco/mend_b.tcl`` (``make
rebuild-mend``, variant ``b11_mend``) puts an ``sg13g2_buf_16``, the leaves'
own cell, beside the pin and a second ``sg13g2_buf_1`` after the output
buffer of ``out_i[8]``, legalizes both with every other cell locked and
routes the four cut nets again::

    mend_b: hist1.u_macro/A_CLK gets clkbuf_eco_0 at (1445.35, 537.89), between clknet_leaf_5_clk and clknet_eco_0
    mend_b: out_i[8] gets holdbuf_eco_0 after output3760
    mend_b: clkbuf_eco_0 legalized at (1451.52, 487.62)
    mend_b: holdbuf_eco_0 legalized at (2686.08, 340.20)
