Runs
====

Each row is one run of the flow on the full-size slice. Setup figures are at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV, 10% on the SRAMs and the specification's uncertainties; hold is
the worst of SS and FF. Overflow is the global router's total. A record of each run that decided
something is listed below the table. ``signoff.csv`` holds the main figures of the last whole
sign-off run, written by ``signoff run CONFIG --record`` (the ``rru-1g475`` rows by release 2.5's release run, the ``rru-1g55`` rows by release 2.3's), against which the sign-off's
record check holds later runs.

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
   * - routed-2
     - 8-entry write queues, two-lane reorder (83dcbd6)
     - detailed routing, GDS
     - -8.7
     - -38.5
     - +4.0
     - 3 tracks over the reserve
     - 0 router violations
     - 136,559 (routed)
   * - routed-3
     - cd9ec1f with a trial context change, dropped
     - detailed routing, GDS
     - +18.4
     - 0
     - +2.2
     - 1 track over the reserve
     - 0 router violations
     - 136,870 (routed)
   * - routed-4
     - RTL freeze (cd9ec1f)
     - detailed routing, GDS
     - -31.9
     - -53.5
     - +4.5
     - 8 tracks over the reserve
     - 0 router violations
     - 139,536 (routed)
   * - routed-4, ECO round
     - RTL freeze (cd9ec1f)
     - ECO on the routed database, GDS, views
     - +2.0
     - 0
     - +11.0
     - not rerun
     - 0 router violations
     - 142,141 (routed)
   * - routed-5
     - RTL freeze (cd9ec1f), power grid rebuilt
     - detailed routing, ECO round (nothing to repair), GDS, views
     - +16.9
     - 0
     - +6.1
     - 32 tracks over the reserve
     - 0 router violations
     - 140,261 (routed)
   * - release-1.0
     - 5a124f2 (RTL cd9ec1f), ECO hold margin 12 ps, clean checkout
     - detailed routing, ECO round, GDS, views, whole sign-off
     - +16.9
     - 0
     - +13.7 (flow), +13.5 (sign-off)
     - 32 tracks over the reserve
     - 0 router violations
     - 144,106 (routed)
   * - release-1.1
     - release 1.0 database rebuilt from a clean checkout, then the overrun ECO (eco/rtl.patch)
     - ECO stage on the routed release 1.0 database, GDS, views, whole sign-off of the ECO
     - +16.9
     - 0
     - +13.7 (flow)
     - not rerun (incremental routing)
     - 0 router violations
     - 144,189 (routed, 83 added)
   * - release-2.0
     - release 1.1's function, synthesis at 645 ps, from a clean clone of 72bad5a
     - whole flow with the ECO round, GDS, views, whole sign-off of ``rru-1g55``
     - +10.3
     - 0
     - +14.1 (flow), +9.6 (sign-off)
     - 17 tracks over the reserve
     - 0 router violations
     - 145,227 (routed)
   * - fix-2.1-a
     - the saturation fix without the release gap
     - whole flow with the ECO round, GDS, views
     - +12.1
     - 0
     - +14.0 (flow)
     - route gate passed
     - 0 router violations
     - 142,298 (routed)
   * - fix-2.1-b
     - the release gap counted from the late grant; then BUFx8 and up in the clock tree
     - global route; the whole flow with its ECO round
     - -72.9 (global route); -58.6
     - -12,044.5; -5,661.6
     - +6.6 (global route); +13.8
     - route gate failed on setup, then passed at -65.4
     - 0 router violations
     - 141,725 (routed)
   * - release-2.1
     - the release gap counted from ``s2_valid``, from a clean clone of cdc4b53
     - whole flow with the ECO round, GDS, views, whole sign-off of ``rru-1g55-eco1``
     - +11.5
     - 0
     - +13.5 (flow)
     - route gate passed
     - 0 router violations
     - 140,191 (routed)
   * - clock-tree
     - release 2.1's netlist, with the clock taps, group offsets and synchronizer drivers of 1cf39b5
     - whole flow with its ECO round
     - -39.1 (global route); -4.9
     - -929.5 (global route); -6.0
     - +10.1 (global route); +13.7
     - route gate passed
     - 0 router violations
     - 138,082 (routed)
   * - trial-2.2
     - release 2.2's tie and jump turns and release gap, release 2.1's clock tree scripts (64729e4)
     - global route
     - -131.9 (global route)
     - -601.9 (global route)
     - +10.0 (global route)
     - route gate failed on setup
     - not routed
     - 137,992 (global route)
   * - fix-2.2-a
     - release 2.2's RTL with the flop-queue hold and the new clock tree scripts (69be2d1); the first
       release run was stopped after its flow, whose DEF matched this one's
     - whole flow with the ECO round, GDS, views, own checks
     - -19.9 (global route); +10.7
     - -60.4 (global route); 0
     - +10.1 (global route); +14.1
     - route gate passed
     - 0 router violations
     - 140,447 (routed)
   * - release-2.2
     - fix-2.2-a with the synchronizer walk 8 cells deep (db87670)
     - whole flow with the ECO round, GDS, views, own checks; the release runs of both bins
     - -52.9 (global route); +10.7
     - -239.4 (global route); 0
     - +10.1 (global route); +13.3
     - route gate passed
     - 0 router violations
     - 139,857 (routed)
   * - mends-2.3
     - release 2.3 with its defect mends (run 18 of "Release 2.3 trial layouts")
     - whole flow with the ECO round, GDS, views, own checks; the release runs of both bins (the
       same DEF, run record "Release 2.3 sign-off")
     - -60.4 (global route); -13.5
     - -1,356.3 (global route); -41.1
     - +7.6 (global route); +13.4
     - route gate passed
     - 0 router violations
     - 160,223 (routed)
   * - trial-2.4a
     - two entries a plane, data mux switched late (fd844d7)
     - whole flow with the ECO round
     - -65.8 (global route); -36.0
     - -49,389.1 (global route); -13,887.4
     - +4.8 (global route); +12.2
     - route gate passed
     - 0 router violations
     - 157,289 (routed)
   * - release-2.4
     - data read a cycle after the grant (8ea24d5, run record "Release 2.4 credit return")
     - whole flow with the ECO round, GDS, views, own checks; the release run of the 1.475 GHz bin
       (the same DEF, run record "Release 2.4 sign-off")
     - -56.2 (global route); -0.7
     - -976.9 (global route); -1.0
     - +9.9 (global route); +13.6
     - route gate passed
     - 0 router violations
     - 158,142 (routed)
   * - release-2.5
     - older-first report order and lent allocation ways (93a444e, run record "Release 2.5 credit
       return")
     - whole flow with the ECO round, GDS, views, own checks; the release run of the 1.475 GHz bin
       (run record "Release 2.5 sign-off")
     - -57.0 (global route); -15.7
     - -20,956.4 (global route); -569.0
     - +9.0 (global route); +12.6
     - route gate passed
     - 0 router violations
     - 156,080 (routed)

Records
-------

* `Trial synthesis and the number of planes <trial-synthesis.rst>`_
* `Trial placement <trial-placement.rst>`_
* `Routed slice and first sign-off run <routed.rst>`_
* `Late credits, the second routed slice and its sign-off run <credits.rst>`_
* `Power grid for the IR limit <power-grid.rst>`_
* `Credit regimes, test quality and release latency <credit-regimes.rst>`_
* `Hold at FF in the flow and in sign-off <hold-margin.rst>`_
* `Loops, worst paths and macro clock offsets <paths.rst>`_
* `Release 1.0 sign-off <release-1.0.rst>`_
* `Static IR drop against the block's share <ir-share.rst>`_
* `Plane overrun ECO <eco1.rst>`_
* `Release 1.1 sign-off <release-1.1.rst>`_
* `Power grid of the 1.55 GHz grade <grid-1g55.rst>`_
* `Speed grade 1.55 GHz <speed-grade-1g55.rst>`_
* `Release 2.0 sign-off <release-2.0.rst>`_
* `Egress input margin of the timing models <views-egress-input.rst>`_
* `Release 2.1 saturation fix <saturation-fix-2.1.rst>`_
* `Release 2.1 sign-off <release-2.1.rst>`_
* `Mutant score of release 2.1 <mutants-2.1.rst>`_
* `Clock tree of release 2.2 <clock-tree-2.2.rst>`_
* `Mutant score of release 2.2 <mutants-2.2.rst>`_
* `Release 2.2 reorder hazards <reorder-hazards-2.2.rst>`_
* `Release 2.2 sign-off <release-2.2.rst>`_
* `Release 2.3 plane lag and discards <plane-lag-2.3.rst>`_
* `Release 2.3 trial layouts <layout-2.3.rst>`_
* `Mutant score of release 2.3 <mutants-2.3.rst>`_
* `Synthesis size of release 2.3 <size-2.3.rst>`_
* `Release 2.3 hold indices at three planes <hold-wrap-2.3.rst>`_
* `Release 2.3 defects <defects-2.3.rst>`_
* `Release 2.3 sign-off <release-2.3.rst>`_
* `Release 2.4 credit return <credit-2.4.rst>`_
* `Release 2.4 sign-off <release-2.4.rst>`_
* `Release 2.5 credit return <credit-2.5.rst>`_
* `Release 2.5 sign-off <release-2.5.rst>`_
