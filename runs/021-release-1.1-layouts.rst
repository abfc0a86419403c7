Run 021: release 1.1's layouts closed, SIGNOFF PASS with --release
==================================================================

Revision A is run 020's layout (``a11_eco``, commit a302615), which finished
after run 020's record (see there): nothing that revision A's layout reads
changed after a302615. Revision B was laid out again with ``make rebuild-b
NUM_CORES=6`` in a clone of this round's commits (c8fd5af for placement,
f752565 from global routing on, 03f6361's mend stage), with run 020's
patched netlist, revision A's results and run 018's release 1.0 databases
copied into its build folder, as the flow would find them.

Revision B: the west channel
----------------------------

Run 020's global route of revision B overflowed by one track in nine cells at
the mouth of the west channel, between the west edge and the middle macro
row, where the channel meets the slot band (x 0 to 240 um, y 554 to 583 um).
The failed route's congestion report, which names the nets in each
overflowing cell, and the layout picture gave the cause:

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

Three changes, in ``eco/config_b.mk``:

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

Detailed routing of the four nets ended without violations, and the flow's
final report of ``b11_mend`` shows no slew violation. The stage took 12
minutes and the report and GDS 7 more.

Revision B, coloured by unit (``make reports`` on ``b11_mend``'s final
database): the sample register (pink) stands beside the west pins, the
mouth of the west channel holds the partial blockage (hatched), and slot 0
still fills the channel above it (32,119 um²).

.. image:: 021-revision-b-units.png

Revision A, the same picture of run 020's ``a11_eco``: there the placer kept
slot 0 out of the west channel and the sample register beside the pins by
itself.

.. image:: 021-revision-a-units.png

Sign-off
--------

``signoff run signoff/rfi_canceller_a_r11.toml`` on ``a11_eco`` passed every
check but ``record``, which had no recorded row yet; ``--record`` on the same
layout then gave SIGNOFF PASS and wrote the figures (dc2ef6b), and
``--release`` at dc2ef6b gave SIGNOFF PASS (30 passed). ``--record`` on
revision B's ``b11_mend`` gave SIGNOFF PASS (0b55e4b). Both configurations
then ran with ``--release`` at 0b55e4b, each into a folder of its own
(``--out``), 7 and 6 threads side by side, about 35 minutes::

    SIGNOFF PASS rfi_canceller_a_r11: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS rfi_canceller_b_r11: 30 passed; not applicable: lock, rebuilt, levels, faults

``lock`` is not applicable in the clone, which has no locked limits beside
it; the limits that the configurations include are the locked ones,
unchanged.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - A, ``a11_eco``
     - B, ``b11_mend``
   * - Setup, slow corner
     - +0.013 ns
     - +0.002 ns
   * - Hold, fast corner
     - +0.060 ns
     - +0.002 ns
   * - Port register skew
     - 0.165 ns
     - 0.262 ns
   * - Clock-pin slew, typical
     - 65 ps
     - 71 ps
   * - Static IR drop
     - 0.082%
     - 0.120%
   * - Power, workload
     - 79.5 mW
     - 80.9 mW
   * - Wire
     - 4.48 m
     - 4.57 m
   * - Against release 1.0's layout: cells added, removed, moved, resized
     - 29,642, 30,116, 66,205, 48,842
     - 29,763, 28,866, 66,330, 48,888
   * - Nets rerouted
     - 119,785
     - 118,773

The ``[frozen]`` check held ports, pins, pin order and outline to release
1.0's databases of run 018 and passed on both; every cell and wire is new,
as the figures above show. Revision B's margins are thin: 1.7 ps of setup
and 2.4 ps of hold.

Our own scripts
---------------

The steps of ``make signoff-eco`` after sign-off, run one by one in the same
clone (``build/steps/r11``), all with status 0:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``views-a``, ``views-b``
     - LEF, Liberty at three corners, GDS, netlist, SPEF and SDC in
       ``build/handoff/rfi_canceller_{a,b}_r11``
   * - ``tm2-spacing-a``, ``-b``
     - PASS, no TopMetal2 shapes
   * - ``scan-shift-a``, ``-b``
     - PASS, 8 chains, 849 cycles, 1,658 bits compared (B: chains of 720,
       721 x 6 and 88 flip-flops, 5,134 in all)
   * - ``four-state-rtl``, ``-a``, ``-b``
     - PASS, 763 sampled edges, 227 samples, 20 APB accesses each
   * - ``latency``
     - PASS, 9 cycles in both revisions, bound 9 with 3 slots
   * - ``utilization``
     - PASS, A 51.01% to 59.00%, B 56.02% to 65.14%, each from its own
       floorplan (``a11``, ``b11``)
   * - ``pins``
     - PASS, west and south pins equal, 29 east pins in order at the same
       heights
   * - ``abstract``
     - PASS, revision B's LEF abstract against revision A's

Port timing of the views against sign-off (``scripts/port_timing.tcl a_r11``
and ``b_r11``) is in the integration notes.

Not done in this run
--------------------

- Revision A was not laid out again at this commit; it is run 020's layout
  of a302615, whose inputs this commit leaves unchanged.
- Revision B's layout was made in steps in one clone (placement once, global
  routing restarted from the clock tree database after ``eco/grt_b.tcl``,
  then the ECO and the mend stage), not by one uninterrupted ``make
  rebuild-b``. Each step ran from committed files, and the flow keeps the
  floorplan's routing adjustments in the database, so a clean run should give
  the same layout at 6 threads, but that has not been run.
- ``make signoff-eco`` was not run as one command: its steps ran one by one,
  as listed.
