Release 2.4 sign-off
====================

The release run starts from a clean clone beside the locked files, so that the sign-off's lock
check runs too, with ``build/`` linked to an empty folder under /var/cache and the environment
emptied but for the tool paths. One command runs synthesis at 645 ps, the flow with its one ECO
round, the GDS and the hand-off views, release 2.2's database from its commit (``make
release-2.2``, for the frozen table), the whole sign-off of the 1.475 GHz bin at four jobs and then
``make checks`` at 678 ps. The sign-off process alone holds about 20 GB, so only one bin's whole
sign-off fits in the session's time, and the 1.55 GHz bin was judged by its slack check alone.

.. image:: pictures/release_2_4.png

1.475 GHz bin
-------------

The release commit is 8032bdc: the RTL of commit 8ea24d5, whose trial layout gave the final DEF
below (run record "Release 2.4 credit return"), the testbench with the credit shapes, and the
documents of the mends. A clean clone ran::

  make signoff-1g475 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4 \
    EXPECT_DEF=697a82c9a5ba71931de16317f50b4f651800d9398d721827ffeb1c320c68b015

It took 203 minutes, of which the sign-off 175, and exited with 0. The flow rebuilt the trial layout, and the comparison passed before the sign-off::

  final DEF sha256 697a82c9a5ba71931de16317f50b4f651800d9398d721827ffeb1c320c68b015

The sign-off gave **SIGNOFF PASS** for ``rru-1g475``::

  PASS  frozen       4 of 4 items passed, 510 s
  PASS  equiv        6 of 6 items passed, 552 s
  PASS  bench        17 of 17 items passed, 1460 s
  PASS  slack        42 of 42 items passed, 3990 s
  PASS  gatesim      24 of 24 items passed, 3955 s
  PASS  ir           2 of 2 items passed, 4383 s
  PASS  drc          3 of 3 items passed, 5846 s
  PASS  mutants      2 of 2 items passed, 6797 s
  PASS  clocks       22 of 22 items passed, 10479 s
  PASS  sdc          22 of 22 items passed, 10480 s
  SIGNOFF PASS rru-1g475: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Release 2.4 is therefore **signed off** in the 1.475 GHz bin.

.. list-table:: Sign-off figures, 1.475 GHz bin
   :header-rows: 1

   * - figure
     - value
   * - setup, func at SS, TT, FF (678 ps)
     - +29.7, +125.4, +160.8 ps, TNS 0
   * - setup, shift at SS, TT, FF
     - +2348.6, +2495.6, +2583.8 ps
   * - hold, both modes, at SS, TT, FF
     - +29.8, +19.9, +11.8 ps
   * - clock latency, skew, clock slew, port skew
     - 325.4, 64.2, 24.7, 15.5 ps
   * - static IR drop
     - 2.28% VDD (15.9 mV), 2.30% VSS (16.1 mV), at plane 0's context macro
   * - power at TT
     - 192.2 mW: 116.7 internal, 31.6 switching, 1.9 leakage, 100.2 in the macros
   * - cells
     - 118,917 synthesized (118,529 in the size check), 158,142 placed, 36,452 registers
   * - bench at 678 ps
     - egress 377.2 Gb/s, ingress 256.0 Gb/s per plane, one-cell backlog 375.0 Gb/s with credits
       within 36 fab cycles, port latency 17.5 cycles, tie-rate, pairs and uneven phases 7 fab cycles
   * - mutants
     - 27 of 30 (survivors 1, 8 and 12), control 16 of 20; coverage 98.89% lines, 98.45% branches

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
frozen (release 2.2's outline, pins and pin order), placement, macros, grid, routing (0 violations),
power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and
goals.

The project's own checks (``make checks`` at 678 ps) all passed, with the starting utilization shown
as the listed miss (65.9% against 62%, 68.0% placed). Clocks: core_clk skew without offsets 24.6 ps
at SS and 21.9 ps at FF, insertion 362.5 and 223.0 ps, fab_clk 24.8 ps and 351.7 ps at SS, 19
offsets of -42.4 to -50.8 ps at SS and -25.9 to -29.4 ps at FF, and the skew table of 19 rows, now
``runs/skew-table.csv``. Hold share 4.50% (4.97% with delay cells), SLVT share 12.70%, scan shift
through 16 chains, the four-state checks of the RTL and the netlist, the views' LEF, Liberty (the SS
model's core_clk minimum period 646.0 ps of 678), SDC, timing and files, and the release latency (7
core cycles). The run wrote its figures into ``runs/signoff.csv`` under ``rru-1g475``.

After the run, ``make paths`` read the three loops at 645 ps on the sign-off run's parasitics at SS,
and ``make ir-share`` solved the block's grid with its per-instance power at 678 ps::

  chase: link read to link address                 19.1 ps
  chase: link read to cell address                 16.6 ps
  pop: link read to next head and pool             54.1 ps
  pop: pool to link address                        38.6 ps
  context: read to write data                     143.0 ps
  context: read to forwarding registers           147.7 ps
  context: forwarding registers to write          251.8 ps

  PASS  ir share VDD: worst drop 1.30% of 0.7 V (9.1 mV) against 2.0%
  PASS  ir share VSS: worst drop 1.35% of 0.7 V (9.4 mV) against 2.0%

The worst core_clk path at 645 ps on the sign-off parasitics runs from the discard queue's newer flag
into the buffer arbiter's candidate entries (-3.0 ps). The machine's memory was the limit: the
sign-off process held 20 to 23 GB, and a landing check run beside it had its early sign-off step
stopped when the free memory fell under 2.5 GB (the step passed when run again alone).

1.55 GHz bin
------------

No release run of this bin was made on release 2.4's layout. The sign-off's slack check alone ran on
the same DEF, in the trial's work tree, at two jobs::

  signoff run signoff/rru-1g55.toml --only slack -j 2 --out build/so-slack55

It was stopped after its func runs at SS, TT and FF and its shift run at SS had written their
reports, to keep the memory for the release run, so it gave no verdict. The reports read:

.. list-table:: Slack at 645 ps, from the reports of the stopped slack check
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - func, SS
     - -3.3 ps
     - +29.8 ps
   * - func, TT
     - +92.4 ps
     - +19.9 ps
   * - func, FF
     - +127.8 ps
     - +11.8 ps
   * - shift, SS
     - +2348.6 ps
     - +29.8 ps

The two failing paths run from the discard queue's newer flag through the egress front, the chase's
head-bank select and the buffer arbiter's late switch into its candidate entries (-3.3 and -1.6 ps).
Release 2.4 is therefore **not signed off** in the 1.55 GHz bin, and ``signoff/pending`` lists the
miss under ``rru-1g55:slack``.
