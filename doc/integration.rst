Integration notes
=================

The canceller is delivered as one hard macro, ``rfi_canceller``, in two
outlines built from the same netlist. Revision A uses the full outline.
Revision B gives a strip along the east edge to the neighbouring event buffer
and keeps every west and south pin where revision A has it. The digitizer
places three instances, one per antenna arm. They share nothing: each has its
own clocks, resets, APB port and sample streams.

The outline, macro places, pins and supply grid are fixed, because revision
B's neighbour has accepted them, and every layout is placed and routed again
on them. The figures that depend on the netlist or the layout are those of
release 1.2 (run 024): sign-off of the post-route ECO's layouts (``a_eco``
and ``b_eco``), one corner per session, and ``scripts/port_timing.tcl`` on
their views.

Instances
---------

Power is sign-off's figure for the testbench's workload run, a sustained
stream at the full cadence with carriers that come and go, at the typical
corner, 1.2 V and 25 C.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Outline (um)
     - 2,978.40 x 1,198.26
     - 2,712.96 x 1,198.26
   * - Area of one instance
     - 3.569 mm²
     - 3.251 mm²
   * - Area of three instances
     - 10.707 mm²
     - 9.752 mm²
   * - Final utilization
     - 58.95%
     - 64.67%
   * - Setup slack, slow corner
     - +0.005 ns
     - +0.043 ns
   * - Hold slack, fast corner
     - +0.081 ns
     - +0.085 ns
   * - Power of one instance
     - 80.1 mW
     - 79.5 mW
   * - Power of three instances
     - 240.2 mW
     - 238.4 mW

Pins
----

Signal pins are 0.2 um wide and reach 0.8 um into the block from its edge.
``flow/pins.tcl`` places them from the core's south-west corner (4.80,
3.78 um) and puts each on a routing track of its layer, so the positions
below are pin centres, as read from run 022's revision A. Revision B has
the same pins at the same places,
except that its east pins sit on its own east edge at x = 2,712.16 to
2,712.96 um, at the same heights.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Position (um, revision A)
   * - West
     - ``in_valid``, ``in_i[0]`` to ``in_i[13]``, ``in_q[0]`` to ``in_q[13]``,
       from south to north (29)
     - Metal3
     - y = 299.04 to 428.40, every 4.62
   * - East
     - ``out_valid``, ``out_i[0:13]``, ``out_q[0:13]`` in the same order and at
       the same heights (29)
     - Metal3
     - x = 2,977.60 to 2,978.40
   * - South
     - from west to east: ``scan_in[0]`` to ``scan_in[7]``, ``scan_en``, ``test_mode``,
       ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``, ``apb_pwrite``,
       ``apb_penable``, ``apb_psel``, ``presetn``, ``pclk``, ``clk``,
       ``rst_n``, ``apb_paddr``, ``apb_prdata``, ``apb_pready``,
       ``apb_pslverr``, ``scan_out[0]`` to ``scan_out[7]`` (110)
     - Metal2
     - x = 838.08 to 1,152.00, every 2.88, ``clk`` at 993.60
   * - North
     - none
     -
     -

Supplies and IR drop
--------------------

The supply pins are the block's TopMetal1 straps, ``VDD`` and ``VSS``, 3.2 um
wide and running north to south over the whole core, one of each net every
50.4 um (59 per net in revision A, 54 in B). Nothing is drawn on TopMetal2,
which belongs to the chip. The chip's grid must cross the straps with
TopMetal2 stripes and drop vias at the crossings.

The requirements hold static IR drop to 3% per rail, and the drops of the
chip's grid and of the block add. Sign-off computed the block's own share with
the chip feeding it only at these points: TopMetal2 stripes running east to
west every 200 um from y = 103.78 um (100 um above the core's south edge) to
1,103.78 um, each with a via on every TopMetal1 strap of its net. That gives
354 feed points per net in revision A and 324 in B
(``scripts/power_sources.tcl`` writes them from the layout). The block then
drops 0.085% (1.02 mV) in revision A at 1.2 V, so the chip's grid may drop
2.91% (34.98 mV) down to the crossings. Revision B drops 0.106% (1.28 mV),
which leaves 2.89% (34.72 mV) to the chip's grid. A
denser or wider chip grid only lowers the block's share, while a sparser one
must be analysed again with the new points.

Clocks
------

Both clocks enter at the south pins, ``clk`` at 120 MHz and ``pclk`` at
50 MHz, asynchronous to each other. In scan shift both run at 25 MHz. The
table gives the insertion delay from each clock pin to the block's clock
sinks as sign-off timed it, one corner per session: the mean at every corner,
and the first and last arrival at the slow corner. The chip's tree should
deliver the clock to the pins of each instance early by the mean, so that the
block's registers switch with the chip's. The chip should balance each
revision from its own Liberty view.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Revision A (ns)
     - Revision B (ns)
   * - ``clk``
     - slow, 1.08 V, 125 C (first, mean, last)
     - 2.654, 2.905, 3.356
     - 2.833, 3.081, 3.467
   * - ``clk``
     - typical, 1.2 V, 25 C
     - 1.870
     - 1.988
   * - ``clk``
     - fast, 1.32 V, -40 C
     - 1.300
     - 1.388
   * - ``pclk``
     - slow
     - 0.744
     - 0.549
   * - ``pclk``
     - typical
     - 0.475
     - 0.350
   * - ``pclk``
     - fast
     - 0.326
     - 0.242

Port budgets
------------

The block was closed against these budgets, counted from the mean clock
arrival at its registers, with a ``sg13g2_buf_4`` driving every input.
For the chip's timing, the Liberty views carry the same paths as setup, hold
and clock-to-output arcs at the clock pins (see the comparison below).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, max and min (ns)
     - Output delay, max and min (ns)
     - Load
   * - ``in_*`` from the down-converter
     - ``clk``
     - 3.3, 0
     -
     -
   * - ``out_*`` to the event buffer
     - ``clk``
     -
     - 3.3, 0
     - 10 fF
   * - ``apb_*``
     - ``pclk``
     - 10, 0
     - 10, 0
     - 25 fF
   * - ``scan_in[6:0]``, ``scan_out[6:0]`` in function
     - ``clk``
     - 3.3, 0
     - 3.3, 0
     - 10 fF
   * - ``scan_in[7]``, ``scan_out[7]`` in function
     - ``pclk``
     - 10, 0
     - 10, 0
     - 10 fF
   * - ``scan_*`` in shift
     - both at 25 MHz
     - 10, 0
     - 10, 0
     - 10 fF

``rst_n`` and ``presetn`` assert asynchronously and are released through
synchronizers, so they have no budget beyond a maximum delay of 8 ns to the
synchronizers.

Liberty views against sign-off
------------------------------

``scripts/port_timing.tcl`` sets the slow-corner view's arcs beside
sign-off's own timing of the same ports in the same run. Sign-off's figure is
its slack turned into a requirement at the clock pin. For an input it is how
late (setup) or how early (hold) the data may change against the clock edge
at the pin, and for an output it is the clock-to-output time. Sign-off's
endpoint list keeps only the worst path into each register, so for the APB
inputs it shows setup only from ``apb_psel``, which is also the worst in the
view. The table gives the worst port of each group, with sign-off's figure
first and the view's in brackets.

.. list-table::
   :header-rows: 1

   * - Ports and check
     - Revision A (ns)
     - Revision B (ns)
   * - ``in_*`` setup against ``clk``
     - -1.346 (-1.722), ``in_q[0]``
     - -1.365 (-1.768), ``in_q[11]``
   * - ``in_*`` hold against ``clk``
     - 2.181 (1.897), ``in_q[9]``
     - 2.281 (1.999), ``in_i[3]``
   * - ``out_*`` clock-to-output from ``clk``
     - 3.679 (3.349), ``out_valid`` (view: ``out_i[4]``)
     - 4.396 (4.105), ``out_i[1]`` (view: ``out_q[11]``)
   * - ``apb_*`` setup against ``pclk``
     - 2.758 (1.904), ``apb_psel``
     - 2.509 (1.720), ``apb_psel``
   * - ``apb_*`` hold against ``pclk``
     - 0.364 (0.246), ``apb_pwdata[0]``
     - 0.094 (0.002), ``apb_pwdata[21]``
   * - ``apb_*`` clock-to-output from ``pclk``
     - 1.514 (1.405), ``apb_pready``
     - 1.616 (1.385), ``apb_prdata[1]`` (view: ``apb_prdata[15]``)

A negative setup means that the data may arrive after the clock edge at the
pin, because the edge reaches the registers about 2.9 ns later. For example,
in revision A the down-converter's data must be stable at the west pins from
1.35 ns to 2.18 ns after the ``clk`` edge at the pin that captures it,
by sign-off's figures.

Sign-off is more demanding than the views at every port in the table. On
setup, most of the difference is the clock uncertainty that sign-off adds
(0.25 ns on ``clk``, 0.6 ns on ``pclk``), and on hold 0.05 ns of it is the
hold uncertainty. Beyond the uncertainty, sign-off's figures are up to
0.35 ns harder on the functional ports (``out_valid`` in revision A) and
0.39 ns on the scan outputs (``scan_out[6]``), and in revision B up to
0.33 ns and 0.38 ns. We have not split
that rest further. The two sessions read different parasitics: the views come from the
flow's own extraction (``6_final.spef``), and sign-off's slow corner has 1.12
times its capacitance. Until the views are written from sign-off's
parasitics, the chip should time the block's ports with its own uncertainty
plus 0.40 ns.

Resets
------

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low
and must stay low for at least 100 ns with both clocks running, which covers
every synchronizer and handshake that they clear. They may be asserted and
released in either order, alone or together. After ``rst_n`` rises, the core
leaves reset on the second ``clk`` edge. Table and bin accesses then complete
with PSLVERR until the tracker has cleared its memories, as the RFI canceller
interface gives it. At power-up the chip should start both clocks, hold both
resets for at least 100 ns and release them.

Scan
----

The block has eight full-scan chains, the same in both revisions. In shift
mode ``scan_en`` and ``test_mode`` are high and both clocks run at 25 MHz.
``test_mode`` bypasses both reset synchronizers, so the tester must hold
``rst_n`` and ``presetn`` high while it shifts. In function both pins are tied
low.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - 0
     - ``clk``
     - 720
   * - 1 to 6
     - ``clk``
     - 721 each
   * - 7
     - ``pclk``
     - 88

Revision B's strip
------------------

Revision B has the same origin and height as revision A and ends at
x = 2,712.96 um. The strip that it gives up is x = 2,712.96 to 2,978.40 um
(265.44 um wide) over the full height, y = 0 to 1,198.26 um, in revision A's
coordinates. Revision A has no west or south pin in it, and revision B has no
shape in it. ``scripts/check_abstract.tcl`` checks both LEF abstracts as the
neighbour's owner would accept them: the outline, the strip, the west, south
and east pins, and what each abstract holds. It passed on release 1.2's
abstracts in run 024. ``make signoff`` also checks that each of its
damaged cases in ``tests/cases`` makes it fail.

Latency and software
--------------------

A residual leaves the block ``3 + 2 * SLOTS`` cycles after its sample enters,
9 cycles with the three slots of this build, whatever the slots do. The event
buffer must delay the raw trace and timestamp by the same amount.

After both resets, software loads the window and twiddle table and sets
``CTRL.ENGINE_ENABLE``, as the RFI canceller interface describes.

Carriers and signal levels
--------------------------

The slots change the level of carriers that they do not cancel, and the
chip's gain plan should allow for it. Every figure here is from the
specification's bounds, and the testbench holds the runs ``lone_slot``,
``five_carriers`` and ``held_slot`` to them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
   * - Owned carrier within one bin of its slot's bin, three slots active
     - at least 22.4 dB down
   * - Largest raise of a carrier without a slot, for each active slot
     - 4.1 dB
   * - Largest raise of a carrier without a slot, three active slots
     - 12.3 dB
   * - Input level at which a carrier without a slot can clip the output
     - 1,991 counts (-12.3 dBFS)
   * - ``STEP`` range in which the bounds hold
     - 6 to 15 (reset value 8)

A carrier without a slot is raised by the slots' own responses, since each
slot subtracts a prediction. Below the clipping level that is all it suffers.
Above it the output saturates, the clipping's products fall on other carriers,
and those are no longer held to their bounds. Such a carrier becomes
persistent in the tracking of the (4 + ``PERSIST_THRESHOLD``)th frame that
holds it and, if a slot is free, is cancelled from the first sample of the
second epoch after that one. At the reset thresholds that is the seventh epoch
after the one from whose position 0 it is present, about 480 us. A slot keeps
its bin for as long as the bin stays persistent, however strong a new carrier
is. For the first ``2 * (SLOTS - 1)`` samples after an epoch boundary at which
a slot is loaded or released, the residual can exceed its steady level by up
to about the amplitude of the carrier whose cancellation starts or stops, and
can saturate. The event buffer sees such a step at most once per epoch
(68 us).

Views
-----

``make views REVISION=a`` (or ``b``) writes the hand-off views of a revision
to ``build/handoff/rfi_canceller_a/``. It must run after ``signoff`` on the
same final database, because the SPEF and SDC files are sign-off's, and it
stops if the checksum of the database is not among the inputs in sign-off's
report. ``make signoff`` runs it in that order for both revisions. The final
database comes from one flow variant, ``VIEWS_VARIANT``, which is the
post-route ECO stage's output (``a_eco`` or ``b_eco``) by default, or the
revision itself (``VIEWS_VARIANT=a``). No view is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written by
   * - ``rfi_canceller.gds``
     - layout
     - the flow
   * - ``rfi_canceller.lef``
     - abstract
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``rfi_canceller_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing models
     - ``write_timing_model``, one corner loaded per session
   * - ``rfi_canceller.v``
     - final netlist
     - the flow
   * - ``rfi_canceller_CORNER.spef``
     - parasitics at each of sign-off's corners (``slow_1p08V_125C``,
       ``typ_1p20V_25C``, ``fast_1p32V_m40C``)
     - sign-off
   * - ``rfi_canceller_MODE_CORNER.sdc``
     - constraints of ``func`` and ``shift`` as sign-off read them at each
       corner, with the port budgets resolved to a reference register
     - sign-off

Each Liberty view is written in a session with only its own corner loaded,
because with several loaded the fast view takes the slow corner's
clock-to-output and hides hold misses at the chip. Sign-off extracts the
layout once and writes each corner's SPEF with the capacitance scaled to that
corner (1.12 at slow, 0.88 at fast). The SDC files differ between corners only
in the reference register of the port budgets.

The abstract's obstructions come from ``-bloat_occupied_layers``: every layer
that holds a shape of the block (Metal1 to Metal5 and TopMetal1) gets one
rectangle over the bounding box of all its shapes. That is the full width and
the height up to the top of the supply straps, so the top 3.15 um below the
north edge is left open on every layer, with no shape of the block in it. The
pins lie inside the obstructions at the edges, so the chip's router reaches
them from outside the outline. The TopMetal1 obstruction also covers the gaps
between the straps, so the chip routes nothing on TopMetal1 over the block and
joins the straps from TopMetal2 only.
