Release 1.0 sign-off
====================

``make signoff SIGNOFF_FLAGS=--record`` ran from a clean checkout of commit 5a124f2, with ``build/``
linked to an empty folder and the environment emptied but for the tool paths. It rebuilt the layout
from synthesis through detailed routing, ran the ECO round (124 endpoints under the 12 ps hold margin,
3,845 hold buffers, 0 router violations), wrote the hand-off views and GDS, ran the whole sign-off at
four jobs and then the project's own checks. The flow took 8 minutes and the sign-off 113 minutes.

.. image:: pictures/release_1_0.png

Verdict
-------

::

  SIGNOFF OPEN rru (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna,
  rebuilt, levels, faults, record
  OPEN  mutants      1 of 2 items passed, 6014 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
  PASS  slack        42 of 42 items passed, 2674 s
  PASS  gatesim      24 of 24 items passed, 4587 s
  PASS  ir           2 of 2 items passed, 4480 s
          drop/VDD pass 2.5499 % (at most 3), 17.8 mV at u_buffer.gen_bank[1].u_bank.u_link.u_macro
          drop/VSS pass 2.7387 % (at most 3), 19.2 mV at u_buffer.gen_bank[1].u_bank.u_link.u_macro
  PASS  drc          3 of 3 items passed, 5557 s

The checks that passed are lock, size, placement, design, structure, grid, crossings, equiv, lvs,
bench, rtl, coverage, electrical, parasitics, slack, corners, macros, power, routing, ir, gatesim,
drc, clocks, sdc, constrained, exceptions and goals. The one open check is the mutant score, listed in
``signoff/pending`` with the five survivors and why no test within the interface's bounds reaches
them (run record "Credit regimes, test quality and release latency").

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - power grid run
     - release run
   * - setup, func at SS, TT, FF
     - +20.7, +118.8, +153.7 ps
     - +20.7, +118.8, +153.9 ps
   * - setup, shift at SS, TT, FF
     - +2217.5, +2435.9, +2551.6 ps
     - +2217.4, +2435.8, +2551.5 ps
   * - hold, both modes, at SS, TT, FF
     - +20.7, +14.1, +3.1 ps
     - +27.2, +21.7, +13.5 ps
   * - TNS, setup and hold, every mode and corner
     - 0
     - 0
   * - clock latency, skew, clock slew, port skew
     - 298.5, 47.4, 26.2, 25.4 ps
     - 298.5, 47.4, 26.2, 25.4 ps
   * - mean clock arrival at the port registers, SS (core, fab, mgmt)
     - not recorded
     - 256.1, 298.5, 133.5 ps
   * - static IR drop, VDD and VSS
     - 2.55%, 2.74%
     - 2.55%, 2.74%
   * - power (macros)
     - 189.7 mW (100.0)
     - 188.3 mW (100.0)
   * - bench, coverage, gatesim
     - open (small run)
     - pass; lines 99.14%, branches 98.95%
   * - mutants, all and control
     - not judged
     - 25 of 30, 20 of 20
   * - cells, cell area, utilization
     - 140,261, 22,776.3 um2, 67.2%
     - 144,106, 22,997.0 um2, 67.9%
   * - wire length, vias
     - 1,297,259 um
     - 1,300,003 um, 1,507,080
   * - DRC markers beyond the stock block's, router violations
     - 0, 0
     - 0, 0
   * - die area
     - 56,475.8 um2
     - 56,475.8 um2 (at most 56,500)

The own checks on the same database (``make checks`` in the clean checkout):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - clocks, SS
     - insertion 299.9 ps core, 334.0 fab, 148.2 mgmt; skew 49.0, 44.7, 10.6 ps
   * - clocks, FF
     - insertion 193.4, 213.8, 96.9 ps; skew 41.8, 41.6, 7.2 ps
   * - skew table (``runs/skew-table.csv``)
     - no flop or macro clock pin has a scheduled offset
   * - hold-buffer share
     - 5.51% (1,266.8 of 22,997.0 um2), 6.07% counting delay cells of other names
   * - SLVT share
     - 10.12% (14,585 of 144,106 cells)
   * - scan shift
     - every one of the 16 chains
   * - four-state runs, RTL and routed netlist
     - pass
   * - release latency
     - 7 core cycles, limit 8
   * - feed points, views read back
     - pass (LEF 13 rules, Liberty 17 at each corner, SDC 24, timing 30, files 5)

The hand-off views came out at 196.4 MB (GDS), 169.6 kB (LEF), 2.7 MB a corner (Liberty), 19.4 MB
(netlist), 216.5 MB a corner (SPEF, one extraction) and 752 kB for each of the six SDC files.

Failed or not run
-----------------

The floorplan check stopped on its input, because ``make signoff`` did not build the placed DEF that it
reads. It passed its 25 rules in the same checkout after ``make place`` wrote that DEF from the
unchanged placement, and the check now builds its input first. The skew table's first line names the
commit as 5a124f2-dirty, because ``--record`` had rewritten ``runs/signoff.csv`` in the checkout by
then. Timing through the SRAM macros rests on typical-only views and is an estimate. The DRC deck
found no class of marker beyond the stock block's (56,637 stock markers).
