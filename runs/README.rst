Runs
====

Each run that decided something has a record beside this table. Timing is
setup at the slow corner in ``func`` after the stage named: with wires
estimated from placement up to run 004, and from sign-off's extraction for
routed runs. Hold is the worst corner. Area is the standard-cell and macro
area over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS clk (ns)
     - TNS clk (ns)
     - WNS pclk (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - `001 <001-first-placement.rst>`_
     - placement with repair (3_6)
     - -2.782
     - -79.27
     - 6.997
     - 0.001
     - not routed
     - not routed
     - 1.849 mm² (55%)
   * - `002 <002-ci-flow.rst>`_
     - detailed placement (3_5), no repair
     - -0.243
     - -3.32
     - 6.901
     - not repaired
     - not routed
     - not routed
     - 1.85 mm² (55%)
   * - `003 <003-placement-repaired.rst>`_
     - placement with repair (3_6)
     - -0.015
     - -0.09
     - 7.167
     - -0.005
     - not routed
     - not routed
     - 1.860 mm² (56%)
   * - `004 <004-three-slots.rst>`_
     - placement with repair (3_6), ``SLOTS`` = 3
     - +0.076
     - 0.00
     - 7.202
     - 0.000
     - not routed
     - not routed
     - 1.650 mm² (55%)
   * - `005 <005-first-route.rst>`_
     - run 004 routed, GDS, sign-off (no function group)
     - -1.078
     - -20.25
     - not split out
     - -0.142
     - 0
     - 0 (main rules)
     - not measured
   * - `006 <006-revision-b-congestion.rst>`_
     - revision B, global route
     - -0.07 (global-route wires)
     - -1.75
     - not split out
     - not judged
     - 1, then 0 with lower adjustments
     - not routed
     - 56% at the start
   * - `007 <007-both-revisions.rst>`_, A
     - ``make signoff``: GDS, views, sign-off, own scripts
     - -3.445
     - -65.6
     - not split out
     - -0.077
     - 0
     - 0
     - 3.26 mm² core, 57.2%
   * - `007 <007-both-revisions.rst>`_, B
     - the same
     - -0.726
     - -12.65
     - not split out
     - -0.222
     - 0
     - 0
     - 2.97 mm² core, 63.4%
   * - `008 <008-signoff-at-landing.rst>`_, A
     - ``make signoff`` at the landed flow
     - -3.462
     - -94.94
     - not split out
     - -0.044
     - 0
     - 0
     - 3.26 mm² core, 57.2%
   * - `008 <008-signoff-at-landing.rst>`_, B
     - the same
     - -0.612
     - -6.44
     - not split out
     - -0.159
     - 0
     - 0
     - 2.97 mm² core, 63.4%
   * - `009 <009-floorplan-trials.rst>`_, A
     - global route with repair, frozen netlist, new floorplan
     - not taken
     - not taken
     - not taken
     - stopped in hold repair
     - 0
     - not routed
     - 3.52 mm² core, 51% at the floorplan
   * - `009 <009-floorplan-trials.rst>`_, B
     - the same
     - -0.000 (flow's repair, global-route wires)
     - not taken
     - not taken
     - stopped in hold repair
     - 0
     - not routed
     - 3.21 mm² core, 56% at the floorplan
   * - `010 <010-frozen-netlist-signoff.rst>`_, A
     - ``make signoff``, frozen netlist, no ECO
     - -1.266
     - -142.1
     - passes
     - -0.049
     - 0
     - 0
     - 3.52 mm² core, 58.5%
   * - `010 <010-frozen-netlist-signoff.rst>`_, B
     - the same
     - -1.890
     - -48.51
     - passes
     - -0.156
     - 0
     - 0
     - 3.21 mm² core, 63.8%
   * - `011 <011-eco-revision-b.rst>`_, B
     - post-route ECO on run 010's layout, sign-off timing only
     - -0.018
     - -0.035
     - not split out
     - 0.098
     - 0
     - 0
     - not taken
   * - `012 <012-eco-revision-a.rst>`_, A
     - post-route ECO on run 010's layout, sign-off timing only
     - -0.601
     - -3.137
     - not split out
     - 0.087
     - 0
     - 0
     - not taken
   * - `013 <013-refrozen-netlist-trials.rst>`_, A
     - global route with repair, netlist of 10aae42, 150 um frame band
     - -0.069 (flow's repair, global-route wires)
     - -1.64
     - 7.016
     - repaired by the flow
     - 0
     - not routed
     - 3.53 mm² core, 51% at the floorplan
   * - `013 <013-refrozen-netlist-trials.rst>`_, B
     - the same
     - -0.398 (the same)
     - -1.50
     - 6.085
     - repaired by the flow
     - 0
     - not routed
     - 3.22 mm² core, 56% at the floorplan
   * - `013 <013-refrozen-netlist-trials.rst>`_, B
     - the same with a 209 um frame band, dropped
     - -1.801 (the same)
     - -114.0
     - not taken
     - repaired by the flow
     - 0
     - not routed
     - 3.22 mm² core, 56% at the floorplan
   * - `014 <014-refrozen-signoff.rst>`_, A
     - ``make signoff``, netlist of 10aae42, post-route ECO
     - -0.437
     - -3.120
     - passes
     - 0.083
     - 0
     - 4 (19,518 routing markers)
     - 3.53 mm² core, 58.5%
   * - `014 <014-refrozen-signoff.rst>`_, B
     - the same
     - -1.580
     - -6.756
     - passes
     - 0.016
     - 0
     - 7 (19,441 routing markers)
     - 3.22 mm² core, 64.0%
   * - `015 <015-eco-one-round.rst>`_, B
     - post-route ECO with one round on run 014's layout, sign-off's routing and timing
     - -0.695
     - -8.067
     - not split out
     - 0.003
     - 0
     - about 10,000 routing markers a tile, DRC not finished
     - not taken
   * - `016 <016-eco-extraction-and-wire-fit.rst>`_, A
     - post-route ECO rounds on run 014's layout, extraction in a separate process; wire capacitance fit
     - -0.789
     - -3.231
     - not split out
     - 0.100
     - 0
     - not checked
     - not taken
   * - `017 <017-fitted-wires-signoff.rst>`_, A
     - ``make signoff`` with fitted wire capacitance and the incremental ECO; release 1.0
     - +0.109
     - 0.00
     - passes
     - 0.073
     - 0
     - clean
     - 3.53 mm² core, 58.7%
   * - `017 <017-fitted-wires-signoff.rst>`_, B
     - the same, revision B
     - +0.039
     - 0.00
     - passes
     - 0.057
     - 0
     - clean
     - 3.22 mm² core, 64.2%
   * - `018 <018-clean-signoff.rst>`_, A
     - ``make signoff`` of release 1.0 from a clean checkout, one pass
     - +0.109
     - 0.00
     - passes
     - 0.073
     - 0
     - clean
     - 3.53 mm² core, 58.7%
   * - `018 <018-clean-signoff.rst>`_, B
     - the same, revision B
     - +0.039
     - 0.00
     - passes
     - 0.057
     - 0
     - clean
     - 3.22 mm² core, 64.2%
   * - `019 <019-functional-eco-cones.rst>`_, A
     - release 1.1's cones copied into run 018's layout: 15,304 cells added, 16,648 removed; still in detailed routing when recorded
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - 5,297 violations at 30% of the first pass
     - not taken
   * - `020 <020-release-1.1-rebuild.rst>`_, A
     - release 1.1 laid out again on release 1.0's outline; -0.322 ns (TNS -55.7) at global route; finished after the record with the post-route ECO (``a11_eco``)
     - +0.013 after the ECO
     - 0.000
     - not split out
     - 0.083 (flow's fast corner)
     - 0
     - clean
     - 3.53 mm² core, 59.0%
   * - `020 <020-release-1.1-rebuild.rst>`_, B
     - the same, revision B; stopped in global routing (GRT-0116)
     - not reached
     - not reached
     - not reached
     - not reached
     - 9
     - not reached
     - not taken
   * - `021 <021-release-1.1-layouts.rst>`_, A
     - release 1.1's sign-off of run 020's ``a11_eco``; SIGNOFF PASS with ``--release``
     - +0.013
     - 0.000
     - passes
     - 0.060
     - 0
     - clean
     - 3.53 mm² core, 59.0%
   * - `021 <021-release-1.1-layouts.rst>`_, B
     - release 1.1's revision B with its west channel settings, the ECO and the mend stage (``b11_mend``); SIGNOFF PASS with ``--release``
     - +0.002
     - 0.000
     - passes
     - 0.002
     - 0 (3 before ``eco/grt_b.tcl``)
     - clean
     - 3.22 mm² core, 65.1%

   * - `022 <022-release-1.2.rst>`_, A
     - release 1.2, ``make signoff`` from a clean clone: GDS, ECO (``a_eco``), sign-off, views, own scripts; SIGNOFF PASS
     - +0.005
     - 0.000
     - passes
     - 0.081
     - 0
     - clean
     - 3.53 mm² core, 59.0%
   * - `022 <022-release-1.2.rst>`_, B
     - release 1.2, global routing stopped by ``make signoff`` (GRT-0232), then ``make final`` and ``make eco`` from the clock tree at 764d052 (``b_eco``); sign-off not finished
     - -0.011 (ECO's extraction)
     - -0.011
     - not measured
     - 0.085
     - 0 (8 cells over by one track before 764d052)
     - clean (router)
     - 3.22 mm² core
   * - `023 <023-release-1.2-signoff.rst>`_, A
     - release 1.2, ``make signoff`` from a clean clone, layout and ECO (``a_eco``) bit for bit as in run 022; SIGNOFF PASS, ``--release`` PASS
     - +0.005
     - 0.000
     - passes
     - 0.081
     - 0
     - clean
     - 3.53 mm² core, 59.0%
   * - `023 <023-release-1.2-signoff.rst>`_, B
     - release 1.2, the same ``make signoff``, ECO with one later clock (``b_eco``); SIGNOFF FAIL on one DRC marker (M2.b)
     - +0.043
     - 0.000
     - passes
     - 0.085
     - 0
     - 1 (M2.b, from the flow's detailed routing)
     - 3.22 mm² core, 64.7%
   * - `024 <024-release-1.2-notch-mend.rst>`_, A
     - release 1.2, ``make signoff`` from a clean clone with the notch mend, layout and ECO bit for bit as in run 023; SIGNOFF PASS, ``--release`` PASS
     - +0.005
     - 0.000
     - passes
     - 0.081
     - 0
     - clean
     - 3.53 mm² core, 59.0%
   * - `024 <024-release-1.2-notch-mend.rst>`_, B
     - release 1.2, the same ``make signoff``, run 023's ECO result and one Metal2 patch from the notch mend (``b_eco``); SIGNOFF PASS, ``--release`` PASS
     - +0.043
     - 0.000
     - passes
     - 0.085
     - 0
     - clean
     - 3.22 mm² core, 64.7%

``signoff.csv`` holds the main figures of the last recorded run of each
configuration. It is written by ``signoff run signoff/NAME.toml --record``,
here on the layouts of run 024, whose figures equal run 023's, and sign-off's
``record`` check holds later runs to it. Its rows for release 1.1's
configurations ``rfi_canceller_a_r11`` and ``_b_r11``, which lie in
``eco/release-1.1/``, are run 021's.
