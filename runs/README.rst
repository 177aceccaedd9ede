Runs
====

Each row is one run of the flow on the full-size slice. Setup figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV, 10% on the SRAMs and the specification's uncertainties; hold is
the worst of SS and FF. Overflow is the global router's total. A record of each run that decided
something is listed below the table.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - core_clk WNS (ps)
     - core_clk TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
   * - trial-1
     - four planes
     - placement
     - -302.4
     - -258,697
     - -10.0
     - 25,739
     - not routed
     - 126,873 (synthesis)
   * - trial-2
     - two planes
     - placement
     - -102.1
     - -4,636
     - -10.0
     - 2,717
     - not routed
     - 79,511 (synthesis)
   * - trial-4
     - two planes
     - placement
     - -92.7
     - -14,013
     - -9.1
     - 1,294
     - not routed
     - 90,889 (placed)
   * - routed
     - two planes, two candidate banks
     - detailed routing, GDS
     - +31.1
     - 0
     - +4.1
     - 0 to 18 tracks over the reserve, none short
     - 0 router violations
     - 115,553 (routed)

Records
-------

* `Trial synthesis and the number of planes <trial-synthesis.rst>`_
* `Trial placement <trial-placement.rst>`_
* `Routed slice and first sign-off run <routed.rst>`_
