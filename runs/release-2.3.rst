Release 2.3 sign-off
====================

Each bin's release run starts from a clean clone beside the locked files, so that the sign-off's lock
check runs too, with ``build/`` linked to an empty folder under /var/cache and the environment
emptied but for the tool paths. One command per bin runs synthesis at 645 ps, the flow with its one
ECO round, the GDS and the hand-off views, release 2.2's database from its commit (``make
release-2.2``, for the frozen table), the whole sign-off of the bin at four jobs and then ``make
checks``. The sign-off process alone holds about 20 GB, so the two sign-offs ran one after the
other. Both bins read the same layout.

.. image:: pictures/release_2_3.png

1.55 GHz bin
------------

The run is a clean clone of commit 8a0881c, whose RTL is that of the layouts of the defect mends
(run record "Release 2.3 trial layouts") and whose testbench is that before the tie-rate and unheld
phases::

  make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4

It took 158 minutes and exited with 2. Synthesis gave 119,805 cells, and the flow rebuilt main's
layout, with the same final DEF::

  final DEF sha256 baba5c9177040a88ede9c814d51ab5ae691e191ce3ac9fb70f1186427f0362cc

The sign-off gave **SIGNOFF OPEN** for ``rru-1g55``, with 27 checks passed and two open on their
listed rows::

  PASS  frozen       4 of 4 items passed, 396 s
  PASS  equiv        6 of 6 items passed, 1207 s
  PASS  bench        17 of 17 items passed, 2198 s
  OPEN  slack        41 of 42 items passed, 2777 s
        fail setup/func/SS: -0.011134 ns (at least 0), u_reorder.r_report[0][35]$_DFF_P_/QN to
        u_reorder.gen_bank[1].u_bank.offered_kept[1]$_DFF_P_/D; 4 of 75330 endpoints miss, by 0.02786 ns in all
  PASS  gatesim      24 of 24 items passed, 3567 s
  PASS  ir           2 of 2 items passed, 3623 s
  PASS  drc          3 of 3 items passed, 5591 s
  OPEN  mutants      1 of 2 items passed, 6615 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
  PASS  clocks       22 of 22 items passed, 8365 s
  PASS  sdc          22 of 22 items passed, 8366 s
  SIGNOFF OPEN rru-1g55 (not signed off): 27 passed; open: mutants, slack; not applicable: antenna, rebuilt, levels, faults, record

Passed: lock, design, bench, coverage (98.99% lines, 98.59% branches), gatesim, size (119,358 cells
against 120,000), equiv, rtl, structure, crossings, frozen (release 2.2's outline, pins and pin
order), placement, macros, grid, routing (0 violations, 0 opens, 0 shorts), power, ir, drc, lvs,
corners, parasitics, clocks, electrical, sdc, constrained, exceptions and goals. Open: setup at SS
in func mode, 11.1 ps short at 4 endpoints, the report stage into the window banks' second-lane
offer flag (run record "Release 2.3 trial layouts"), and the mutant score of this commit's testbench,
25 of 30. The testbench of the release commit of the 1.475 GHz bin below catches 27 of 30 at 645 ps
on the same RTL (run record "Mutant score of release 2.3"), but no whole run of this bin was made
with it. Release 2.3 is therefore **not signed off** in the 1.55 GHz bin.

.. list-table:: Sign-off figures, 1.55 GHz bin
   :header-rows: 1

   * - figure
     - value
   * - setup, func at SS, TT, FF
     - -11.1 (TNS -27.9), +83.2, +118.6 ps
   * - setup, shift at SS, TT, FF
     - +2123.8, +2368.7, +2512.2 ps
   * - hold, both modes, at SS, TT, FF
     - +25.9, +19.6, +12.6 ps
   * - clock latency, skew, clock slew, port skew
     - 324.9, 63.7, 29.6, 12.2 ps
   * - static IR drop
     - 2.39% VDD (16.7 mV), 2.43% VSS (17.0 mV), at plane 0's context macro
   * - power at TT
     - 199.3 mW: 121.0 internal, 32.2 switching, 1.9 leakage, 105.1 in the macros
   * - cells
     - 119,793 synthesized, 160,223 placed, 36,958 registers, 68.3% placed utilization
   * - bench at 645 ps
     - egress 396.2 Gb/s, ingress 256.0 Gb/s per plane, one-cell backlog 393.5 Gb/s with credits
       within 34 fab cycles, port latency 17.6 cycles
   * - runs above the window limit
     - credits 35, 36 and 28 fab cycles at margin -2 (seeds 1 to 3), 39 and 24 at margin -1 (seeds 1
       and 26), 39 for the two-cell bursts; 0.989 to 0.995 cells per core cycle

The project's own checks (``make checks``) passed but for one rule. Floorplan passed with the
starting utilization shown as the listed miss (66.3% against 62%). Clocks passed: core_clk skew
without offsets 36.7 ps at SS and 23.6 ps at FF, insertion 365.3 and 220.4 ps, fab_clk 35.7 and
354.4 ps at SS, 19 offsets of -44.4 to -45.0 ps at SS, and the skew table of 19 rows, now
``runs/skew-table.csv``. Hold share passed (4.91%, 5.38% with delay cells), SLVT share 12.67%, scan
shift through 16 chains, the four-state checks of the RTL and the netlist, the views' LEF, SDC, timing
and files, and the release latency. The views' Liberty check failed one rule at SS, the core_clk
pin's minimum period of 658.5 ps against 645 ps, which is the setup miss above seen through the
model.

After the run, ``make paths`` read the three loops on the sign-off run's parasitics at SS, and ``make
ir-share`` solved the block's grid with its per-instance power::

  chase: link read to link address                 18.2 ps
  chase: link read to cell address                 26.6 ps
  pop: link read to next head and pool             60.8 ps
  pop: pool to link address                        43.9 ps
  context: read to write data                     127.8 ps
  context: read to forwarding registers           141.3 ps
  context: forwarding registers to write          244.4 ps

  PASS  ir share VDD: worst drop 1.35% of 0.7 V (9.4 mV) against 2.0%
  PASS  ir share VSS: worst drop 1.30% of 0.7 V (9.1 mV) against 2.0%

The worst core_clk paths on the sign-off parasitics are the report stage into the window banks'
offer flag (-12.4 and -11.4 ps), the crossing FIFO's stale count into its hit register (-5.1 ps) and
a hold's head into its ready flag (-2.2 ps). The run's build folder held 14 GB at its end, and the
machine's used memory peaked at 39.8 GB, sampled every 10 s, while a mutant check and testbench
runs went on beside it.

1.475 GHz bin
-------------

The release commit is cb53d0e: the RTL of the 1.55 GHz bin's run and the testbench with the stall
run's tie-rate and unheld phases, with the pending rows of the mutant check removed. A second clean
clone ran::

  make signoff-1g475 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4 \
    EXPECT_DEF=baba5c9177040a88ede9c814d51ab5ae691e191ce3ac9fb70f1186427f0362cc

It started while the 1.55 GHz bin's run was in its last checks, took 173 minutes and exited with
0. The flow rebuilt the same layout, and the comparison passed before the sign-off::

  final DEF sha256 baba5c9177040a88ede9c814d51ab5ae691e191ce3ac9fb70f1186427f0362cc

The sign-off gave **SIGNOFF PASS** for ``rru-1g475``::

  PASS  frozen       4 of 4 items passed, 460 s
  PASS  equiv        6 of 6 items passed, 1783 s
  PASS  slack        42 of 42 items passed, 2957 s
  PASS  gatesim      24 of 24 items passed, 3918 s
  PASS  ir           2 of 2 items passed, 4329 s
  PASS  drc          3 of 3 items passed, 5614 s
  PASS  mutants      2 of 2 items passed, 6616 s
  PASS  clocks       22 of 22 items passed, 9096 s
  PASS  sdc          22 of 22 items passed, 9097 s
  SIGNOFF PASS rru-1g475: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 2.3 is therefore **signed off** in the 1.475 GHz bin.

.. list-table:: Sign-off figures, 1.475 GHz bin (same DEF as the 1.55 GHz bin)
   :header-rows: 1

   * - figure
     - value
   * - setup, func at SS, TT, FF (678 ps)
     - +21.9, +116.2, +151.6 ps, TNS 0
   * - setup, shift at SS, TT, FF
     - +2123.8, +2368.7, +2512.2 ps
   * - hold, both modes, at SS, TT, FF
     - +25.9, +19.6, +12.6 ps
   * - clock latency, skew, clock slew, port skew
     - 324.9, 63.7, 29.6, 12.2 ps
   * - static IR drop
     - 2.28% VDD (15.9 mV), 2.31% VSS (16.2 mV), at plane 0's context macro
   * - power at TT
     - 190.8 mW: 115.7 internal, 31.3 switching, 1.9 leakage, 100.1 in the macros
   * - bench at 678 ps
     - egress 377.3 Gb/s, ingress 256.0 Gb/s per plane, one-cell backlog 375.4 Gb/s with credits
       within 37 fab cycles, port latency 17.5 cycles, tie-rate phase 7 fab cycles
   * - runs above the window limit
     - credits 29, 42 and 40 fab cycles at margin -2 (seeds 1 to 3), 24 and 32 at margin -1 (seeds 1
       and 26), 41 for the two-cell bursts; 0.991 to 0.994 cells per core cycle

Passed: lock, design, bench, coverage (98.99% lines, 98.59% branches), mutants (27 of 30, control
16 of 20; survivors 1, 8 and 12), gatesim, size (119,358 cells against 120,000), equiv, rtl,
structure, crossings, frozen, placement, macros, grid, routing, power, ir, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals. The worst setup path
at SS is the report stage into window bank 1's second-lane offer flag, the path that misses 645 ps,
with +21.9 ps at 678 ps.

The project's own checks (``make checks`` at 678 ps) all passed, with the starting utilization shown
as the listed miss: floorplan, clocks (the figures of the 1.55 GHz bin above, the same DEF), hold
share (4.91%, 5.38% with delay cells), SLVT share (12.67%), scan shift, the four-state checks of the
RTL and the netlist, the views (the SS model's core_clk minimum period 658.5 ps of 678) and the
release latency. The run wrote its figures into ``runs/signoff.csv`` under ``rru-1g475``, and the
1.55 GHz bin's run under ``rru-1g55``. Its build folder held 15 GB at its end.
