Run 016: the ECO's extraction, a wire capacitance fit and the clock leaf rule
============================================================================

Experiments on run 014's routed databases (clean clone of 42adf26), each
with its own build folder, 4 threads. They found why the ECO's layouts
failed ``routing``, why the flow's repair missed setup by about 1 ns (A) and
2.4 ns (B) once routed, and they tried the fixes that run 017 then used.

Minimum-area patches
--------------------

Sign-off's routing check found about 10,000 minimum-area markers in each
tile of run 014's ECO databases, at via stacks with no wire on the middle
layers. Counting the router's patches (``RECT`` in the written DEF):

.. list-table::
   :header-rows: 1

   * - Database
     - Patches
   * - Revision A after detailed routing (``5_2_route``) and after the final report (``6_final``)
     - 155,422
   * - Revision A after the ECO (``a_eco/6_final``)
     - 180
   * - Revision A's ``6_final`` after ``extract_parasitics`` in the same session
     - 180

``extract_parasitics`` rewrites the wires of the database in its session and
drops the patches. The ECO extracted in its own session before and between
its rounds, so every layout that it wrote lost them, and its router read the
flow's wires back wrongly, which is why the ECO had rerouted the whole block.
ORFS writes ``6_final.odb`` before it extracts. The ECO now extracts a copy
of the database in a separate OpenROAD process (``flow/extract.tcl``) and
reroutes only the nets whose pins changed.

Wire capacitance fit
--------------------

``flow/wire_caps.tcl`` (now ``make wire-rc``) took revision B's routed
``6_final``, ran a fresh global route, and wrote each signal net's wire
capacitance as the flow estimates it after global routing (the platform's
layer values) and as extracted. ``scripts/fit_wire_rc.py`` fitted the
extracted capacitance against the routed length on each layer::

    nets 93250
    Metal2 1.4658E-04 pF/um
    Metal3 1.6719E-04 pF/um
    Metal4 1.6730E-04 pF/um
    Metal5 1.8968E-04 pF/um
    via 0.0008 fF
    estimate (fF)  nets  extracted/fit  extracted/estimate
       0-5       57086  0.99  0.41
       5-20      27078  0.99  0.66
      20-50       7072  1.00  0.84
      50-100      1484  0.97  1.10
     100-200       412  1.01  1.27
     200-1e+09     118  1.04  1.41

The fit holds in every size class. The platform gives Metal5 0.086 fF/um,
half of the extracted value, and the long nets run on Metal5 (1,090 mm of
4,248 mm routed), so the repair after global routing saw them at 0.7 of
their capacitance and left 1x drivers on 300 fF wires. ``flow/wire_rc.tcl``
now sets the fitted values, times 1.12 at the slow corner and 0.88 at the
fast one as sign-off reads extraction, through ``LAYER_PARASITICS_FILE``.
Short nets stay over-estimated (0.41 to 0.84), which comes from the global
route's lengths, not from the capacitance per um.

ECO rounds on the extracted wires
---------------------------------

With extraction outside the session and incremental rerouting, revision A
(no repeaters on failing paths yet)::

    before slow  setup  -0.992 ns  TNS  -26.076 ns  hold  -0.008 ns  slew  97  cap  97
    round1 slow  setup  -0.854 ns  TNS   -5.795 ns  hold   0.168 ns  slew   2  cap  11
    round2 slow  setup  -0.789 ns  TNS   -3.231 ns  hold   0.212 ns  slew   0  cap   0

Revision B's first round went from -2.719 to -2.039 ns (TNS -67.6 to
-37.5 ns); it was stopped there to free the cores. Each incremental detailed
route took about 10.5 minutes, 4 of them pin access, and the antenna loop
after the first round needed four of them (43, 2, 1 and 1 nets), so antennas
are now repaired once, after the last round, at most three times.

The resizer needs a parasitics source to build a buffered net. With none
(run 014) every rebuffering move failed with RSZ-0075. With the source set
to the global routes, the first repair stopped with RSZ-0074. With the
source set to placement it works, but it estimates every net that it
touches from placement, so after the first round it read +0.008 ns where the
extraction gave -0.854 ns: it resized the driver of ``u_fft/real_pair[42]``,
whose routed wire holds 341 fF, and took that for a fix. The ECO therefore
puts 8x repeaters on every extracted wire over 100 fF on a failing path
before the resizer runs (on this layout: 13 repeaters on 7 such wires).

Revision A's third round stopped the stage with RSZ-0074: its setup repair
took estimates from the incremental global routes after all. The ECO now
sets the placement source before each repair, and a repair that stops ends
only its own step.

Clock leaf rule
---------------

CTS with the new rule on run 014's placed revision A: 84 flip-flops moved
behind leaf buffers of their own (54 in run 014), among them the four
``u_fft/table_rdata`` flops of run 014's 248 ps clock-pin slew, now 5 um from
their buffer. No flip-flop is left more than 300 um from its clock buffer (35 in run 014's
final layout); the five clock pins still that far from their driver are
clock gates.

Not checked
-----------

The ECO's layouts of this run were not written, since every variant was
stopped before its end, so sign-off's ``routing`` and ``drc`` did not run on
them. Run 017 checks the whole change.
