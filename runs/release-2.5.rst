Release 2.5 sign-off
====================

The release run starts from a clean clone beside the locked files, so that the sign-off's lock
check runs too, with ``build/`` linked to an empty folder under /var/cache and the environment
emptied but for the tool paths. One command runs synthesis at 645 ps, the flow with its one ECO
round, the GDS and the hand-off views, release 2.2's database from its commit (``make
release-2.2``, for the frozen table), the whole sign-off of the 1.475 GHz bin at four jobs and then
``make checks`` at 678 ps.

.. image:: pictures/release_2_5.png

1.475 GHz bin
-------------

The release commit is 93a444e: the RTL of the two mends and the validity gate of the older-first
compare, the testbench with the two new credit shapes, and the documents of the mends. A first
release run of commit 4a37082 was stopped in its flow, because that RTL compared the stamps of head
reports that reset leaves unknown and the four-state release-latency run of the landing check failed
its assertions on it. A clean clone of 93a444e then ran::

  make signoff-1g475 SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4

The flow gave the final DEF below, which the sign-off and the project's own checks read::

  final DEF sha256 1cc291758a6dd3a93961d33210c1b138f35a2e351dc7ed8e72132b5acbc57ece

The sign-off's checks read::

  PASS  size         2 of 2 items passed, 112 s
  PASS  frozen       4 of 4 items passed, 490 s
  PASS  equiv        6 of 6 items passed, 1277 s
  PASS  bench        17 of 17 items passed, 2634 s
  PASS  slack        42 of 42 items passed, 4154 s
  PASS  ir           2 of 2 items passed, 5634 s
  FAIL  gatesim      23 of 24 items passed, 5641 s
  PASS  drc          3 of 3 items passed, 7591 s
  PASS  mutants      2 of 2 items passed, 8632 s
  PASS  routing      6 of 6 items passed, 11522 s
  PASS  clocks       22 of 22 items passed, 11593 s
  PASS  sdc          22 of 22 items passed, 11594 s
  SIGNOFF FAIL rru-1g475 (not signed off): 28 passed; failed: gatesim; not applicable: antenna, rebuilt, levels, faults, record

Release 2.5 is therefore **not signed off** in the 1.475 GHz bin. The gate-level bench ran the routed
netlist's 24 runs (eight bench runs from zeros, ones and random start states 1 to 3), and one
failed::

  fail final/test=reset_min,period_ns=0.678: fails from seed3: BENCH FAIL reset_min with 1 errors
  1619.874 ns ERROR plane 0 credit returned 15 fab cycles after its cell, limit 10

The RTL fails the same way from random start states. ``+test=reset_min`` at 678 ps with
``+verilator+rand+reset+2`` fails at seeds 39, 43, 44 and 76 of 1 to 200 with exactly this line, on
release 2.5's RTL and on release 2.4's. The four-state simulator's two-state trial with random
values, run on one part at a time over 100 seeds, brings the failure in 8 seeds when only the plane
ingress or only its crossing FIFO starts at random, and in none when only the FIFO's synchronizers,
the reorder manager, the cell buffer, the egress reader or the ingress context and queue do. Some
register of the crossing FIFO that the minimum core and fab resets do not clear therefore delays one
credit after power-up. It was not found. Release 2.4's release run drew start states under which the
run passed. ``signoff/pending`` lists the miss under ``rru-1g475:gatesim``.

The run took 223 minutes, of which the sign-off 193, and exited with 2 on the sign-off's verdict.
Passed: lock, design, bench, coverage, mutants, size, equiv, rtl, structure, crossings, frozen
(release 2.2's outline, pins and pin order), placement, macros, grid, routing (0 violations), power,
ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions and goals.
The routing check's strip DRC found metal spacing markers on M1 at clock leaf nets in two strips and
passed after checking them again in narrower strips.

The project's own checks (``make checks`` at 678 ps) all passed, with the starting utilization shown
as the listed miss (65.9% against 62%, 68.1% placed). Clocks: core_clk skew without offsets 32.2 ps
at SS and 25.6 ps at FF, insertion 344.7 and 207.5 ps, fab_clk 37.8 ps and 349.8 ps at SS, 19
offsets of -40.8 to -48.1 ps at SS and -28.2 to -29.9 ps at FF, and the skew table of 19 rows, now
``runs/skew-table.csv``. Hold share 4.90% (5.29% with delay cells), SLVT share 11.47%, scan shift
through 16 chains, the four-state checks of the RTL and the netlist, the views' LEF, Liberty (the SS
model's core_clk minimum period 660.8 ps of 678), SDC, timing and files, and the release latency (7
core cycles). The run wrote its figures into ``runs/signoff.csv`` under ``rru-1g475``.

After the run, ``make paths`` read the three loops at 645 ps on the sign-off run's parasitics at SS,
and ``make ir-share`` solved the block's grid with its per-instance power at 678 ps::

  chase: link read to link address                  3.0 ps
  chase: link read to cell address                  3.4 ps
  pop: link read to next head and pool             40.4 ps
  pop: pool to link address                        40.9 ps
  context: read to write data                     116.6 ps
  context: read to forwarding registers           146.7 ps
  context: forwarding registers to write          229.7 ps

  PASS  ir share VDD: worst drop 1.33% of 0.7 V (9.3 mV) against 2.0%
  PASS  ir share VSS: worst drop 1.66% of 0.7 V (11.6 mV) against 2.0%

The chase loop keeps 3.0 ps at 645 ps on this layout, against 19.1 ps on release 2.4's. The flow
read core_clk at 645 ps -57.0 ps after global routing and -15.7 ps (92 endpoints) after its ECO
round, with the route gate's two rules passed (9 tracks over the reserved capacity) and 0 router
violations.

.. list-table:: Sign-off figures, 1.475 GHz bin
   :header-rows: 1

   * - figure
     - value
   * - setup, func at SS, TT, FF (678 ps)
     - +20.1, +121.3, +159.3 ps
   * - setup, shift at SS, TT, FF
     - +2251.5, +2445.4, +2549.5 ps
   * - hold, both modes, at SS, TT, FF
     - +28.4, +21.3, +11.9 ps
   * - static IR drop
     - 2.28% VDD (16.0 mV), 2.32% VSS (16.2 mV)
   * - clock latency, skew, clock slew, port skew
     - 309.3, 62.5, 36.3, 12.6 ps
   * - power at TT
     - 189.1 mW: 114.3 internal, 31.1 switching, 1.8 leakage, 100.2 in the macros
   * - cells
     - 119,014 synthesized (118,604 in the size check), 156,080 placed, 36,456 registers
   * - bench at 678 ps
     - egress 377.2 Gb/s, ingress 256.0 Gb/s per plane, one-cell backlog 375.8 Gb/s with saturated
       credits within 36 fab cycles, port latency 17.5 cycles
   * - coverage
     - 98.92% lines, 98.18% branches
   * - mutants
     - 27 of 30 (survivors 1, 8 and 12), control 15 of 20 (survivors 95, 98, 100, 101 and 105)

1.55 GHz bin
------------

No release run of this bin was made on release 2.5's layout. The sign-off's slack check alone ran on
the same DEF, in the main work tree at two jobs, reading the release run's build folder::

  signoff run signoff/rru-1g55.toml --only slack -j 2 -D flow=RELEASE_BUILD/flow --out build/signoff/slack-1g55

It was stopped after its func runs at SS and TT had written their reports, to keep the memory for
the release run, so it gave no verdict. The reports read:

.. list-table:: Slack at 645 ps, from the reports of the stopped slack check
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - func, SS
     - -12.9 ps
     - +28.4 ps
   * - func, TT
     - +88.3 ps
     - +21.3 ps

The worst paths run in the reorder manager, from the release stage's source select into its read
data and into a window bank's drain flags (-12.9 and -11.9 ps). The flow read -15.7 ps after its ECO
round on the same paths. Release 2.5 is therefore **not signed off** in the 1.55 GHz bin, and
``signoff/pending`` lists the miss under ``rru-1g55:slack``.
