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
func constraints at 678 ps in the views and the list's twelve runs at 678 ps.

Its first release run, from a second clean clone of db87670, rebuilt the same layout and passed the
DEF comparison, then stopped after 14 minutes in the views of the bin when the disk filled (``No
space left on device`` while copying the views), before its sign-off started.

The whole run followed in a later session, alone on the machine but for simulations and model runs.
Before it, the build folders of earlier release runs and helper trees were deleted, which took the
free space from 82 GB to 104 GB (``df -h /``). A third clean clone of db87670 beside the locked files,
``build/`` linked to an empty folder under /var/cache and the environment emptied but for the tool
paths, ran one command::

  make signoff-1g475 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4 \
    EXPECT_DEF=e229a4bac1e1bf6ad73661893b77866754822550dac83dc83f477e7c80565fd7

It took 119 minutes and exited with 2. The flow rebuilt release 2.1's database and the layout, and the
comparison passed before the sign-off::

  final DEF sha256 e229a4bac1e1bf6ad73661893b77866754822550dac83dc83f477e7c80565fd7

The sign-off gave **SIGNOFF FAIL** for ``rru-1g475``, with 28 checks passed and the mutant check
failed::

  PASS  frozen       4 of 4 items passed, 336 s
  PASS  bench        17 of 17 items passed, 1624 s
  PASS  slack        42 of 42 items passed, 2323 s
  PASS  ir           2 of 2 items passed, 2745 s
  PASS  gatesim      24 of 24 items passed, 3499 s
  PASS  drc          3 of 3 items passed, 4674 s
  FAIL  mutants      1 of 2 items passed, 5300 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
        note: survivor 26 (all): bit 1 of 'or' stuck at 0, in the logic of u_reorder.store_waiting
  PASS  clocks       22 of 22 items passed, 6160 s
  SIGNOFF FAIL rru-1g475 (not signed off): 28 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults, record

Passed: lock, design 14 of 14, bench 17 of 17, coverage, gatesim 24 of 24, size, equiv 6 of 6, rtl,
structure, crossings 10 of 10, frozen 4 of 4, placement, macros 15 of 15, grid, routing, power, ir,
drc, lvs 7 of 7, corners 11 of 11, parasitics, slack 42 of 42, clocks 22 of 22, electrical 13 of 13,
sdc 22 of 22, constrained 19 of 19, exceptions and goals. Failed: mutants, 25 of 30 over all modules
against a bar of 26 (control 19 of 20). The draw is the 1.55 GHz bin's, but the bench runs at 678 ps,
and at that period the stall run's overtaking phase at seed 21 no longer catches mutant 26, the flop
queue's hold of window macro 1, which it catches at 645 ps. The other survivors, 1, 11, 20 and 23, are
those of the 1.55 GHz bin, with their reasons in the run record "Mutant score of release 2.2". The
miss stays listed in ``signoff/pending`` with this figure and cause, and no limit, constraint or test
was changed for it. Release 2.2 is therefore **not signed off** in the 1.475 GHz bin.

.. list-table:: Sign-off figures, 1.475 GHz bin (same DEF as the 1.55 GHz bin)
   :header-rows: 1

   * - figure
     - value
   * - setup, func at SS, TT, FF (678 ps)
     - +39.3, +123.2, +157.0 ps, TNS 0
   * - setup, shift at SS, TT, FF
     - +2561.2, +2669.7, +2723.5 ps
   * - hold, both modes, at SS, TT, FF
     - +15.0, +13.1, +10.5 ps
   * - clock latency, skew, clock slew, port skew
     - 277.3, 58.8, 26.8, 10.0 ps
   * - static IR drop
     - 2.28% VDD (16.0 mV), 2.31% VSS (16.2 mV), at plane 0's context macro
   * - power at TT
     - 187.8 mW: 113.5 internal, 30.5 switching, 1.8 leakage, 100.0 in the macros
   * - bench at 678 ps
     - egress 377.5 Gb/s, ingress 256.0 Gb/s per plane, one-cell backlog 374.4 Gb/s with credits
       within 34 fab cycles, port latency 17.5 cycles
   * - runs above the window limit
     - credits 24, 32 and 41 fab cycles at margin -2 (seeds 1 to 3), 42 and 24 at margin -1 (seeds 1
       and 26), 27 for the two-cell bursts; 0.967 to 0.995 cells per core cycle
   * - reorder phases
     - overtaking credits 28 and 30 fab cycles (seeds 6 and 21), release gap 9, crowded jump 13;
       ready run 7 at seed 1 and at seeds 2, 4, 5, 8 and 10

The project's own checks (``make checks`` at 678 ps) all passed: floorplan (25 rules), clocks (28
rules, core_clk skew without offsets 25.6 ps at SS and 20.9 ps at FF, insertion 271.5 and 166.1 ps),
hold share (4.54%), SLVT share (11.60%), scan shift, the four-state checks of the RTL and the
netlist, the views (lef, liberty, sdc, timing, files) and the release latency (7 cycles).

The run's build folder held 14 GB at its end (``du -sh``), and the machine's used memory peaked at
36.6 GB, sampled every 10 s with the run's four sign-off jobs and the simulations beside it, so a
release run of this design needs about 15 GB of free disk before it starts. The run wrote its figures
into ``runs/signoff.csv`` under ``rru-1g475``.
