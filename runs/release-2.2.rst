Release 2.2 sign-off
====================

Release 2.2 is commit db87670. Each bin's release run starts from a clean clone of that commit in a
folder beside the locked files, so that the sign-off's lock check runs too, with ``build/`` linked to
an empty folder under /var/cache and the environment emptied but for the tool paths. One command per
bin runs synthesis at 645 ps, the flow with its one ECO round, the GDS and the hand-off views, release
2.1's database from its commit (``make release-2.1``), the whole sign-off of the bin at four jobs and
then ``make checks``. The two bins run one after the other, since one sign-off run holds about 18 GB.

1.55 GHz bin
------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` took 125 minutes and exited with 0: the
sign-off gave **SIGNOFF PASS** with 29 checks passed, and every one of the project's own checks
passed.

The final DEF's sha256 is ``e229a4bac1e1bf6ad73661893b77866754822550dac83dc83f477e7c80565fd7``, the
same as the working build's of the same commit. Release 2.1's final DEF rebuilt from commit efc0f60
with sha256 ``94debb2b24cda90c8dd8aa9c71a3eae33a3ee5f5f2d7a69aeb834637e7d26bf2``, the sha256 that
release 2.1's own sign-off recorded, so the frozen table compares with release 2.1 as released.

The flow ended its ECO round at +10.7 ps on core_clk at SS with no failing endpoint, hold +13.3 ps at
FF, 139,857 cells and no router violation::

  setup slow core_clk: wns 10.7 ps, tns 0.0 ps, 0 failing of 48384
  setup slow path_delay: wns 82.3 ps, tns 0.0 ps, 0 failing of 2589
  hold fast core_clk: wns 13.3 ps, tns 0.0 ps, 0 failing of 48384
  hold buffers 16154, 1038.0 um2 of 22842.0 um2 (4.54%)
  clock core_clk slow: 23371 pins, insertion 271.5 ps, mean 259.4 ps, spread 57.7 ps

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       4 of 4 items passed, 407 s
  PASS  equiv        6 of 6 items passed, 1048 s
  PASS  bench        17 of 17 items passed, 1215 s
  PASS  slack        42 of 42 items passed, 2502 s
  PASS  ir           2 of 2 items passed, 2769 s
  PASS  gatesim      24 of 24 items passed, 3404 s
  PASS  drc          3 of 3 items passed, 4613 s
  PASS  mutants      2 of 2 items passed, 5157 s
  PASS  clocks       22 of 22 items passed, 6390 s
  SIGNOFF PASS rru-1g55: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Passed: lock, design 14 of 14, bench 17 of 17, coverage (99.19% lines, 98.83% branches), mutants (26
of 30, control 18 of 20; run record "Mutant score of release 2.2"), gatesim 24 of 24, size, equiv 6
of 6, rtl, structure, crossings 10 of 10, frozen 4 of 4 (ports, pins, pin order and outline against
release 2.1), placement, macros 15 of 15, grid, routing, power, ir, drc, lvs, corners, parasitics,
slack 42 of 42, clocks 22 of 22, electrical, sdc 22 of 22, constrained 19 of 19, exceptions and
goals. The run wrote its figures into ``runs/signoff.csv``.

.. list-table:: Sign-off figures, 1.55 GHz bin
   :header-rows: 1

   * - figure
     - value
   * - setup, func at SS, TT, FF
     - +6.3, +90.2, +124.0 ps, TNS 0
   * - setup, shift at SS, TT, FF
     - +2446.8, +2570.2, +2644.4 ps
   * - hold, both modes, at SS, TT, FF
     - +15.0, +13.1, +10.5 ps
   * - clock latency, skew, clock slew, port skew
     - 277.3, 58.8, 26.8, 10.0 ps
   * - static IR drop
     - 2.40% VDD (16.8 mV), 2.43% VSS (17.0 mV), at plane 0's context macro
   * - power at TT
     - 196.2 mW: 118.7 internal, 31.5 switching, 1.8 leakage, 105.0 in the macros
   * - cells
     - 104,787 synthesized, 139,857 placed, 33,577 registers, 67.7% utilization
   * - bench
     - egress 396.2 Gb/s, ingress 256.0 Gb/s per plane, one-cell backlog 392.6 Gb/s with credits
       within 36 fab cycles, port latency 17.6 cycles
   * - runs above the window limit (phases of ``+test=small +beyond``)
     - credits 39, 38 and 37 fab cycles at margin -2 (seeds 1 to 3), 39 and 39 at margin -1 (seeds
       1 and 26), 42 for the two-cell bursts; 0.989 to 0.994 cells per core cycle; no timeout pass
   * - reorder phases (``+test=stall +phases``, ``+test=ready +phases``)
     - overtaking credits 11 and 36 fab cycles (seeds 6 and 21), release gap 6, crowded jump 11; ready
       run 6 at seed 1 and at seeds 2, 4, 5, 8 and 10

The project's own checks (``make checks``) all passed: floorplan, the clocks (core_clk skew without
offsets 25.6 ps at SS and 20.9 ps at FF, insertion 271.5 ps; fab_clk 33.9 and 316.6 ps; mgmt_clk 2.8
and 86.3 ps; 19 offsets, the widest -45.7 ps at SS), hold share (4.54%, or 5.06% with the delay cells
of other names), SLVT share (11.60%), scan shift through 16 chains (33,563 flops), the four-state
checks of the RTL and the netlist, the views (the SS model's ``eg_ready`` setup margin +27.5 ps) and
the release latency (7 cycles). ``make check-power-sources`` passed on the working build of the same
DEF.

After the run, ``make paths`` read the three one-cycle loops on the sign-off run's parasitics at SS,
and ``make ir-share`` solved the block's grid with the sign-off run's per-instance power:

.. code-block:: text

   chase: link read to link address                 33.8 ps
   chase: link read to cell address                 35.7 ps
   pop: link read to next head and pool             50.2 ps
   pop: pool to link address                        48.0 ps
   context: read to write data                      95.3 ps
   context: read to forwarding registers           127.8 ps
   context: forwarding registers to write          191.4 ps

   PASS  ir share VDD: worst drop 1.49% of 0.7 V (10.4 mV) against 2.0%, at (376.542, 67.770) um on M1
   PASS  ir share VSS: worst drop 1.46% of 0.7 V (10.3 mV) against 2.0%, at (376.542, 67.500) um on M1

The worst core_clk path on the sign-off parasitics is the cell buffer's read-valid flop to the egress
output registers, +6.3 ps, followed by window macro 1's read data into the release queue, +8.4 ps.

1.475 GHz bin
-------------

The 1.475 GHz bin reads the same layout with ``signoff/rru-1g475.toml``: release 1.x's limits, the
func constraints at 678 ps in the views and the list's twelve runs at 678 ps. Its release run started
from a second clean clone of db87670 after the first had ended, with ``make signoff-1g475
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4 EXPECT_DEF=e229a4ba...``. Its flow rebuilt the same layout and
the comparison passed before the sign-off::

  final DEF sha256 e229a4bac1e1bf6ad73661893b77866754822550dac83dc83f477e7c80565fd7

The run then stopped after 14 minutes, in the views of the bin, when the disk filled (``No space left
on device`` while copying the views), before its sign-off started. Space was freed, but a whole run
takes about two hours and did not fit in this release's time after that, so the bin is **not signed
off** in this release. Its run is the same command from a clean clone of db87670.

To learn early whether the bin's own limits hold, the checks that depend on its limits, constraints
or bench period ran on the working build of the same DEF (``signoff run signoff/rru-1g475.toml --only
lock,design,bench,parasitics,slack,corners,power,ir,electrical -j 3``, 47 minutes). All passed, and
the verdict was SIGNOFF PARTIAL, as a partial run's must be::

  PASS  bench        17 of 17 items passed, 70 s
  PASS  electrical   13 of 13 items passed, 2079 s
  PASS  slack        42 of 42 items passed, 2089 s
  PASS  power        5 of 5 items passed, 2336 s

Setup in func mode at 678 ps is +39.3, +123.2 and +157.0 ps at SS, TT and FF, hold +15.0, +13.1 and
+10.5 ps, the static IR drop 2.28% on VDD and 2.31% on VSS, power 187.8 mW at TT, and the bench at
678 ps gives 377.5 Gb/s of egress and 374.4 Gb/s for one-cell packets behind a backlog. Coverage,
mutants, gatesim, clocks, sdc, constrained, exceptions and goals of this bin did not run.
