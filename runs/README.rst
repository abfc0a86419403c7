Runs
====

Each run that decided something has a record beside this table. Timing is
setup at the slow corner in ``func`` after the stage named, with wires
estimated from placement; hold is the worst of both corners. Area is the
standard-cell and macro area over the core.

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
