# Louny-RRU

Louny-RRU is the packet reassembly and reorder slice of a line-card fabric interface chip. It takes
32-byte cells from the fabric planes, rebuilds the packets of the 32 sources that it owns in a banked
cell buffer, puts each source's packets back in sequence, and sends them to the egress queue manager
at one cell per core cycle. The block `rru` is one flat ASAP7 layout with 12 SRAM macros, built with
two fabric planes (run record "Trial synthesis and the number of planes" in runs/). Release 2.5 is
one layout for two bins, `core_clk` at 678 ps (1.475 GHz) or 645 ps (1.55 GHz), with `fab_clk` at
1.0 GHz and `mgmt_clk` at 250 MHz, in release 1.x's slot with the same outline, pins and pin order.

![routed layout, release 2.5](runs/pictures/release_2_5.png)

Release 2.5 (release commit 93a444e, tag `v2.5`) returns every credit within the window limit by the
10th `fab_clk` cycle in two traffic shapes that release 2.4 returned late (see Release 2.5 and
Status). It is **not signed off in the 1.475 GHz bin**: its release run (`make signoff-1g475` from a
clean clone, run record "Release 2.5 sign-off") gave **SIGNOFF FAIL** for `rru-1g475` on the
gate-level bench alone. One of its 24 runs of the routed netlist, `+test=reset_min` at 678 ps from a
random start state (seed 3), returns one credit after 15 fab cycles against 10. The same run fails
in the same way from random start states of release 2.4's RTL (seeds 39, 43, 44 and 76 of 200), and
a random start of the ingress crossing FIFO alone brings it in 8 of 100 seeds, so the fault predates
release 2.5; it is listed in `signoff/pending` and not yet mended. Its other 28 checks passed, with
the lock check run and release 2.2's outline, pins and pin order held by the frozen table, and every
one of the project's own checks passed but the listed starting utilization. Setup in func mode at
678 ps is +20.1, +121.3 and +159.3 ps at SS, TT and FF, hold +28.4, +21.3 and +11.9 ps, and the
static IR drop 2.28% on VDD and 2.32% on VSS. Its final DEF has sha256 1cc29175... It is **not
signed off in the 1.55 GHz bin** either: no release run of that bin was made, and the sign-off's
slack check alone on the same DEF gives setup in func mode at SS 12.9 ps short, listed in
`signoff/pending` with the starting utilization of 65.9% against 62%. In the saturating regime two
runs at 678 ps return a credit one fab cycle after the bound of t + 47 (see Status). Release 2.4
stays the release signed off in the 1.475 GHz bin.

Release 2.4 (tag `v2.4`, release commit 8032bdc) is signed off in the 1.475 GHz bin (`rru-1g475`,
SIGNOFF PASS, 29 checks) and not in the 1.55 GHz bin (setup 3.3 ps short at SS); it returns
credits late in the two shapes that release 2.5 mends (design review, Release 2.5 credit return, M9
and M10). Release 2.3 (tag `v2.3`, release commit cb53d0e) is signed off in the 1.475 GHz bin (`rru-1g475`,
SIGNOFF PASS, 29 checks) and not in the 1.55 GHz bin (setup 11.1 ps short at SS); it returns
credits late in the three shapes that release 2.4 mends (design review, Release 2.3 defects, M6 to
M8). Release 2.2 (tag `v2.2`, release commit db87670) is signed off in the 1.55 GHz bin (`rru-1g55`,
SIGNOFF PASS, 29 checks) and not in the 1.475 GHz bin (mutants 25 of 30 at 678 ps); it has the two
faults and four defects that release 2.3 removes (run records "Release 2.3 plane lag and discards"
and "Release 2.3 defects"). Release 2.1 (tag `v2.1`) is signed off in the 1.55 GHz bin
(`rru-1g55-eco1`, SIGNOFF PASS, 29 checks) with one own check failing (61.5 ps of core_clk skew against 60), and not in the 1.475 GHz bin; its
reorder manager has the three hazards that release 2.2 removes. Release 2.0 (tag `v2.0`) is not
signed off: SIGNOFF OPEN on its mutant score, 25 of 30, and it stalls sources in bursts above the
window limit. Release 1.1 (tag `v1.1`) **is signed off** at 1.475 GHz (`rru-eco1`, SIGNOFF PASS, 29
checks), with the same stall. Release 1.0 (tag `v1.0`) is not signed off.

## Targets and results

Release 2.5's figures are from its 1.475 GHz release run (run record "Release 2.5 sign-off"): `make
signoff-1g475` from a clean clone of 93a444e, through synthesis, the flow with its ECO round, the
hand-off views, release 2.2's database, the whole sign-off of `signoff/rru-1g475.toml` and the
project's own checks at 678 ps. Figures at 645 ps are from the sign-off's slack check alone on the
same DEF (`signoff run signoff/rru-1g55.toml --only slack`). Release 2.4's are from its 1.475 GHz
release run (run record "Release 2.4 sign-off"), and release 1.1's from its release run (run record
"Release 1.1 sign-off", configuration `rru-eco1`). Releases 2.0 to 2.3 have their figures in their
own release records. Setup is at SS 0.63 V 100 C with 5% OCV, and hold at SS and FF. "Sign-off" names the sign-off check, "own" the project's check of `make
checks`, "bench" the testbench run that the sign-off's bench check reads.

| target | specification | release 1.1 (1.475 GHz) | release 2.4 (1.475 GHz; 1.55 GHz where given) | release 2.5 (1.475 GHz; 1.55 GHz where given) | source |
|---|---|---|---|---|---|
| setup, func, SS / TT / FF | 645 (1.475 GHz bin: 678) / 1000 / 4000 ps, 5% OCV | +20.7 / +118.7 / +153.9 ps | +29.7 / +125.4 / +160.8 ps, TNS 0; at 645 ps **-3.3** / +92.4 / +127.8 ps (slack check alone) | +20.1 / +121.3 / +159.3 ps, TNS 0; at 645 ps **-12.9** / +88.3 ps at SS / TT (slack check alone, stopped before FF) | sign-off slack (42 of 42) |
| setup, shift, SS / TT / FF | 5 ns on every clock | +2203.4 / +2427.4 / +2545.3 ps | +2348.6 / +2495.6 / +2583.8 ps | +2251.5 / +2445.4 / +2549.5 ps | sign-off slack |
| hold, both modes, SS / TT / FF | 8 ps uncertainty | +27.8 / +21.7 / +13.5 ps | +29.8 / +19.9 / +11.8 ps | +28.4 / +21.3 / +11.9 ps | sign-off slack |
| core_clk setup in the flow | 20 ps uncertainty | +16.9 ps (release 1.0) | **-0.7 ps** at 645 ps, TNS -1.0 (listed) | **-15.7 ps** at 645 ps, TNS -569.0 (listed) | flow's final report after the ECO round |
| three loops at SS | met | chase +43.7, pop +79.8, context +123.2 ps (release 1.0) | chase +19.1, pop +38.6, context +143.0 ps (at 645 ps) | chase +3.0, pop +40.4, context +116.6 ps (at 645 ps) | `make paths` on the sign-off parasitics |
| insertion delay | at most 380 ps | 299.9 core, 334.0 fab, 148.2 mgmt ps (SS) | 362.5 core, 351.7 fab, 215.1 mgmt ps (SS) | 344.7 core, 349.8 fab, 203.2 mgmt ps (SS) | own clock check |
| skew without offsets | at most 60 ps | 49.0 ps core, 43.9 ps fab (SS) | 24.6 ps core, 24.8 ps fab (SS); 21.9 ps core (FF) | 32.2 ps core, 37.8 ps fab (SS); 25.6 ps core (FF) | own clock check |
| scheduled offsets | within 120 ps, port registers none | none | 19 registers, the arbiter group at -40 and the chase at -35 ps planned, -42.4 to -50.8 ps at SS, none at a port (`runs/skew-table.csv`) | 19 registers, the arbiter group at -40 and the chase at -35 ps planned, -40.8 to -48.1 ps at SS, none at a port (`runs/skew-table.csv`) | own clock check |
| clock latency, skew, port skew | sign-off limits | 298.5, 47.4, 25.4 ps | 325.4, 64.2, 15.5 ps | 309.3, 62.5, 12.6 ps | sign-off clocks |
| hold-buffer share | under 7% of cell area | 5.51% | 4.50% (1,136.1 of 25,242.6 um2; 4.97% with delay cells) | 4.90% (1,226.7 of 25,052.0 um2; 5.29% with delay cells) | own check |
| SLVT share | at most 32% of cells | 10.12% | 12.70% | 11.47% | own check |
| starting utilization | 62% | 63.9% placed (release 1.0) | **65.9%** at the floorplan (listed), 68.0% placed, 72.1% routed | **65.9%** at the floorplan (listed), 68.1% placed, 71.8% routed | flow log, own floorplan check, sign-off |
| die area | at most 56,500 um2 | 56,475.8 um2 | 56,475.8 um2, unchanged (frozen outline) | 56,475.8 um2, unchanged (frozen outline) | sign-off placement |
| router violations, DRC, LVS | none, clean | 0, clean, clean | 0, clean, clean | 0, clean, clean | sign-off routing, drc, lvs |
| static IR drop, sign-off | 3% per rail, at most release 1.x's | 2.55% VDD, 2.74% VSS | 2.28% VDD, 2.30% VSS | 2.28% VDD, 2.32% VSS | sign-off ir |
| static IR drop, block's share | 2% | 1.81% VDD, **2.36% VSS** | 1.30% VDD, 1.35% VSS (at 678 ps) | 1.33% VDD, 1.66% VSS (at 678 ps) | `make ir-share` |
| power at TT | none given | 188.2 mW, 100.0 in the macros | 192.2 mW, 100.2 in the macros | 189.1 mW, 100.2 in the macros | sign-off power |
| sustained egress | 377.0 / 395.6 Gb/s | 377.3 Gb/s | 377.2 Gb/s at 678 ps (396.0 at 646 ps) | 377.2 Gb/s at 678 ps (396.0 at 646 ps) | bench, `+test=workload` |
| one-cell packets behind a backlog | one cell per core cycle (396.9 Gb/s at 645 ps, 396.3 at the bench's 646 ps, 377.6 at 678) | **375.3 Gb/s** | **375.0 Gb/s** at 678 ps (393.7 at 646 ps); standing backlog at least 375.1 and 393.6 Gb/s over seeds 1 to 40 (see Status) | **375.8 Gb/s** at 678 ps (393.7 at 646 ps); standing backlog at least 374.3 and 392.8 Gb/s (see Status) | bench, `+test=small` |
| ingress per plane | 253 Gb/s | 256.0 Gb/s | 256.0 Gb/s | 256.0 Gb/s | bench, `+test=burst` |
| credit return | 10 fab cycles; 47 saturated | 7; 22 | 7 in every run, the three credit shapes included; 36; above the limit 44 at most in the listed runs (`make sim-beyond`: 42 saturated, two-cell bursts refused at `RESERVE` at 3 of 180 seeds, listed) | 7 in every run within the limit, the five credit shapes included; 36; above the limit **48** in two listed runs at 678 ps (`make sim-beyond`: two-cell bursts refused at `RESERVE` at 3 of 180 seeds, listed) | bench |
| release latency | 8 core cycles | 7 | 7 | 7 | `make check-release-latency` |
| coverage | 90% lines and branches | 99.16%, 98.78% | 98.89%, 98.45% | 98.92%, 98.18% | sign-off coverage |
| mutants | 26 of 30 | 26 of 30 | 27 of 30 at 678 and 645 ps (survivors 1, 8, 12; control 16 of 20) | 27 of 30 at 678 and 645 ps (survivors 1, 8, 12; control 15 of 20) | sign-off mutants |
| equivalence | proved | proved | proved (6 of 6) | proved (6 of 6) | sign-off equiv |
| hand-off views | read back | pass | pass at 678 ps (the SS model's core_clk minimum period 646.0 ps, above 645 ps) | pass at 678 ps (the SS model's core_clk minimum period 660.8 ps) | own views check |
| cells | about 80,000 synthesized (sign-off bar 120,000; the sign-off run is sized for about 110,000) | 104,869 synthesized, 144,189 placed | 118,917 synthesized, 158,142 placed, 36,452 registers | 119,014 synthesized (118,604 in the size check), 156,080 placed, 36,456 registers | sign-off |

## Status

Release 2.5 (release commit 93a444e; later commits add the one-cell floors' target and a stall
phase to the testbench, and change records, documents and pending rows):

- **Not signed off in the 1.475 GHz bin** (`rru-1g475`, SIGNOFF FAIL on the gate-level bench alone;
  run record "Release 2.5 sign-off"): `+test=reset_min` from one random start state of the routed
  netlist returns a credit after 15 fab cycles, a fault of the crossing FIFO's start state that
  release 2.4's RTL shares (listed in `signoff/pending` as `rru-1g475:gatesim`). Not signed off in
  the 1.55 GHz bin: no release run of that bin was made, and the sign-off's slack check alone on the
  same DEF gives setup at SS in func mode 12.9 ps short (listed).
- Within the window limit every credit returns by the 10th `fab_clk` cycle in the five shapes of
  `make sim-credit` at two to four planes and at both periods, where release 2.4 returned them after
  up to 33 cycles in the pairs rounds and 21 in the long-interleave rounds (design review, Release 2.5
  credit return, M9 and M10; run record "Release 2.5 credit return"). `make sim` passes at 646 ps but
  for `make sim-beyond` below.
- The saturating regime's bound of t + 47 at 678 ps is missed in two runs, a listed miss:
  `+test=small` at seed 13 and `make sim-beyond`'s two-cell run at seed 11 each return a credit after
  48 fab cycles and fail, where release 2.4 returns them within the bound (36 at seed 13). Over seeds 1 to 400 at 678
  ps the small run's three worst saturated credits are 45, 46 and 48 (release 2.4: 44, 45 and 46),
  and at the bench's 646 ps 44 against t + 45. The older-first report order changes which of two
  same-source heads goes first and shifts this tail; the cause of the late credits is not traced.
- `make sim-beyond` passes 89 of 90 runs at 646 ps and 87 of 90 at 678 ps, a listed miss: two-cell
  bursts beyond the egress rate have a packet refused at `RESERVE` at seed 16 (646 ps) and at seeds
  23 and 25 (678 ps, as in release 2.4), besides seed 11 above. These bursts bring `FREE_SLOTS` to
  within 30 slots of `RESERVE` (run record "Release 2.4 credit return").
- Reports outside their window wait in a hold per plane until no older cell is on another plane's
  path or in a hold, by aged stamps of `fab_clk` cycles taken at the ports, and discarded packets have
  a queue of their own (design plan, Arrival order).
- The order of two stamps is exact while either cell has waited at most 384 fab cycles. After a
  longer wait of both, as behind a long stretch of `eg_ready` low, a report beyond its window can be
  judged, and discarded, ahead of an older report of its source; no wait stops a plane.
- Synthesis gives 119,014 cells (118,604 in the sign-off's size check), against the planned
  80,000, the sign-off's bar of 120,000 and the 110,000 that the sign-off run is sized for (run
  record "Synthesis size of release 2.3").
- The starting utilization is 65.9% against the specification's 62%: the core is release 1.x's, which
  the frozen table holds, and the synthesis fills it further. The floorplan check judges it and shows
  the miss as listed in `signoff/pending`.
- The mutants drawn on release 2.5's RTL score 27 of 30 at 678 ps (its release run) and at 645 ps
  (`make ci`'s sign-off run) against the bar of 26; survivor 1 is equivalent, and 8 and 12 have no
  test (run record "Mutant score of release 2.3"). Control mutants score 15 of 20. Control survivor
  95 inverts one unrolled test of the spare-slot search in the allocator; a spare that never loads
  is caught by the stall run's long-interleave phase at 678 ps, added after the release run, but
  this mutant, which changes one step of the search, is not.
- One-cell packets behind a standing backlog are delivered below one cell per core cycle (377.6 Gb/s
  at 678 ps, 396.3 Gb/s at the bench's 646 ps). In-order one-cell packets of all 32 sources, each on
  a random plane and at most two sequences ahead of its source's oldest incomplete packet, every plane
  at full rate, turnarounds of 0 to 6 fab cycles, `eg_ready` high and TIMEOUT 16,384, give at least
  374.3 Gb/s at 678 ps and 392.8 Gb/s at 646 ps in the worst of three 20,000-core-cycle windows
  after 4,000 cycles of warm-up (`+test=small +backlog_planes=random`), and at least 375.2 and 393.7
  Gb/s with each source kept on one plane (`+backlog_planes=fixed`). Each floor is the worst of seeds
  1 to 400 less three standard deviations of the runs' figures, and `make sim-backlog` holds every
  run to it (it fails at 678 ps on seed 13 above, whose backlog figures are within the floors). The
  targets table's figure is the small run's own backlog at its default seed: one-cell packets of 16
  sources, every plane at the rate of its credits, each source at most 11 sequences ahead of its
  oldest undelivered packet, over 5,000 beats after the first 1,000.
- A lag between the planes' report paths is taken back at the source's spare rate, 0.1 report a core
  cycle at 0.90 offered, so a lag formed under traffic closer to one report a core cycle from one
  source takes longer to clear. Trial versions of release 2.4's offers lost a legal packet to
  `DROP_WINDOW` at four planes in one run each, which neither release 2.4's nor 2.5's RTL did in the
  runs of the run records; that path was not traced.
- With `eg_ready` held low long enough, window discards fill the discard queue and the planes wait for
  the egress.

Open items of release 2.2:

- The 1.475 GHz bin is not signed off: mutants 25 of 30 at 678 ps (see above, `signoff/pending`).
- The saturating credit derivation closes at t + 47 at 678 ps with a quarter of a fab cycle to
  spare, not with the 2 cycles asked for: while two single-port window macros carry every stored
  packet, a plane gets one report every 4 core cycles when both planes need one macro, and t + 45
  would need 3.81. The runs meet the margin: `make sim-beyond` passes 90 of 90 at each period against
  t + 45, worst 41 fab cycles at 645 ps and 44 at 678 ps (run record "Release 2.2 reorder hazards").
  Seed 67 of the lag phase at 678 ps returns a credit after 50 fab cycles on releases 2.2 and 2.3.
- Discarded packets' chases restart the release gap as hand-offs, so discards that keep the release
  queue full hold a crowded source's report and its plane: the stall run's discard phases stop plane 0
  for 95 to 274 fab cycles (removed in release 2.3).
- Plane lag: a sender that keeps the two-ahead rule at the ports can still lose E+16 when plane 1's
  report path lags plane 0's (seeds 14 and 33 at 645 ps, 1 and 4 at 678 ps; removed in release 2.3).
- In-order one-cell senders beside packets of 14 cells or more beyond the egress rate lose packets
  with `eg_ready` high, because hand-offs come more than 7 cycles apart; the Overload section allows
  it.
- The reorder model's jump counterexample needs a narrowed sender, its discard run has no tie case,
  and the full two-source workload does not end within five minutes (run record "Release 2.2 reorder
  hazards", Model).
- Mutants 1, 11, 20 and 23 and control mutants 95 and 96 survive with written reasons, and mutant 26
  is caught by one seed of one phase at 645 ps only (run record "Mutant score of release 2.2").
- Two-cell packets beyond the egress rate are all delivered, but their credits are not bounded (up to
  46 fab cycles measured).
- One-cell packets behind a standing backlog are delivered at 392.6 Gb/s against the 396.3 Gb/s
  ceiling (393.1 in release 2.1), and the held register read still closes by synthesis, not by logic.

Known weaknesses: the 10-cycle credit regime is tested with steady pairs, bursts into one window
macro and the five shapes of `make sim-credit`, not with every traffic shape that its averaged
condition allows. A clear and an overrun that meet in the same core
cycle leave the `ERROR` bit set, which the ports cannot show, so no test covers that order. Layout
runs at one thread count repeat exactly, and a fresh clone rebuilds the same DEF, but small changes of
the netlist still move the clock tree: release 2.2's two layouts differed by 22 ps of core_clk skew
(run record "Clock tree of release 2.2").

The block is flat, so its one level is its flat timing: the requirements' flat timing across a
hierarchy is the sign-off run's own slack check on this layout, and no separate script is needed.

## Release 2.5

Release 2.5 returns every credit within the window limit by the 10th `fab_clk` cycle in two traffic
shapes that release 2.4 returned up to 33 cycles late, at two to four planes and at both clock
periods (design review, Release 2.5 credit return, M9 and M10; run record "Release 2.5 credit
return"). What changed:

- Among head reports of one source the older stamp goes first, compared a cycle ahead off the grant
  path, and the tie turn orders only reports of the same fab cycle. A plane whose report path has
  fallen behind another's under one source's same-cycle pairs now catches up, where the tie turn
  kept the lag until the crowded wait starved both planes (M9).
- A plane that holds both offers and its spare lends its allocation ways for the cycle to a plane
  that holds no offer, and banks whose free lists are short are drawn after the others, so one plane
  at its full rate beside idle planes stays supplied at four planes (M10).
- The stall run has a phase of each shape (`+pairs_rounds_seed`, `+long_interleave_seed`), and
  `make sim-credit` runs the five shapes at 195 seeds and plane counts.
- `make sim-backlog` runs the one-cell backlog traffic at 400 seeds in both plane modes and holds every
  run to the floors that Status gives.
- The changes reach the report grant and the allocator, so release 2.5 is a new layout of the design,
  held to release 2.2's outline, pins and pin order by the frozen table.

## Release 2.4

Release 2.4 returns every credit within the window limit by the 10th `fab_clk` cycle in three traffic
shapes that release 2.3 returned up to 56 cycles late, at two to four planes and at both clock
periods (design review, Release 2.3 defects, M6 to M8; run record "Release 2.4 credit return"). What
changed:

- Each plane offers the buffer arbiter two entries in different banks, both decided from flops with
  both link words read ahead, and the egress chase's head read only switches a plane to its second
  entry. No write is then granted into the bank that the chase reads in the same cycle and
  cancelled, which kept one plane's writes in lockstep with the chase (M6) and let one plane's
  reports fall behind the other's under one source's same-cycle pairs (M7).
- A granted entry's cell data is read in the cycle after its grant through a registered entry index,
  so the late switch reaches only the link words and write addresses, and the planes' 256-bit write
  bus registers are gone.
- Every bank is a candidate of exactly one plane in each cycle, over two ways a plane in turn, and at
  three and four planes a bank with four or more queued writes is the last that a plane's offers
  refill from, so long packets no longer pile a plane's cells into a few banks (M8). At two planes
  the netlist is the same as without this.
- The stall run has a phase of the first two shapes each, at seeds that release 2.3 fails, and
  `make sim` runs `make sim-credit` (the three shapes at 136 seeds and plane counts) and
  `make sim-tie-rate`.
- The interface gives the saturating credit bound at two and three planes only, with its conditions
  in the regime table, and no bound at four planes.
- The changes reach the write path of every plane, so release 2.4 is a new layout of the design,
  held to release 2.2's outline, pins and pin order by the frozen table.

## Release 2.3

Release 2.3 removes release 2.2's two open faults and four defects found in its own first RTL (run
records "Release 2.3 plane lag and discards" and "Release 2.3 defects"). What changed:

- Every cell and report carries a stamp of the `fab_clk` cycle in which it reached its plane, and a
  report outside its window waits in a hold of 8 x `PLANES` entries per plane while an older cell is
  still on another plane's path or in a hold, so a lagging plane no longer loses a legal packet.
- Stamps age: a stamp that has waited 385 to 416 fab cycles counts as older than every fresh one, and
  two such stamps are not ordered, so no wait behind a held egress can stop the planes. The order is
  exact while either of two cells has waited at most 384 fab cycles.
- A source no longer marks its expected packet missing when a report beyond the window finds nothing
  older; a flag set once every hold is empty lets its later reports pass only the older reports held
  from their own plane.
- Discarded packets have a queue of their own and at most one chase in the egress reader, so a plane
  waits behind other sources' discards for at most 54, 74 and 94 core cycles at two, three and four
  planes.
- The tie turn is one order flop for each pair of planes, so at three and four planes a waiting
  report is passed by at most `PLANES` - 1 reports of its source.
- Each plane holds a spare slot offer in a third bank, so the decide stage takes a cell every core
  cycle while the pools hold slots.
- The hold's indices wrap at its depth, which is 24 at three planes.
- The crossing FIFO's entries and the report queue sit behind one clock gate per entry, which takes
  synthesis from 122,788 to 115,860 cells against the bar of 120,000 (run record "Synthesis size of release 2.3").
- The bench has a four-plane build, and `make sim` runs the tie phases in it and the discard, lag and
  tie phases in the three-plane build. The stall run's tie-rate and unheld phases catch two mutants
  that the other runs let through.

## Release 2.2

Release 2.2 removes three hazards of release 2.1's reorder manager, two of which lost a legal packet,
and brings the clock tree back under its skew limit (run records "Release 2.2 reorder hazards" and
"Clock tree of release 2.2"). What changed:

- The 7-cycle release gap restarts on every packet handed to the egress reader as well as on every
  window release, so that a release queue kept full by the reports in flight no longer ends the wait
  of a crowded source's report while the egress still drains it.
- A tie turn decides which plane goes first among reports of one source, so a waiting report is
  passed by at most one report of its source from the other plane.
- With both planes' heads crowded the release jump alternates between them, so a crowded head waits
  through at most one jump to the other plane (assertion `crowded_head_served`).
- A window macro's flop queue that stays shut for 3 cycles holds the releases that would read its
  macro, which removed the late credits of 49 and 56 fab cycles above the window limit.
- Each hazard is a phase of the listed stall run that fails on release 2.1's RTL; the ready run has
  seeds 2, 4, 5, 8 and 10 as phases; `make sim-beyond` judges the saturating bursts 2 fab cycles inside
  the bound and reports each plane's worst credit.
- The clock tree's SRAM and register-group taps are judged by what they do to the tree's other loads,
  the two register groups are clocked 40 and 35 ps early, and each synchronizer's first stage gets its
  own copy of a shared data driver.
- Each synchronizer's first stage gets its own driver from the launching flop, found through up to 8
  buffers: plane 0's ready first stage now sees 21.9 ps of slew 1.5 um from its flop (117.9 ps in
  release 2.1), and every first stage lies within 4.8 um of its flop.
- The changes reach 2,083 register inputs and add eight registers, so release 2.2 is a new layout of
  the design (`make eco-size`), held to release 2.1's outline, pins and pin order by the frozen table.
- Each bin's target builds the whole chain from a clean clone, with one ECO round behind a stamp of the
  DEF it wrote and release 2.1's database rebuilt from its commit, and `EXPECT_DEF` stops the second
  bin's run before its sign-off if its layout differs from the first's.
- The reorder model carries the RTL's release gap and room, an overtaking sender, discarded packets and
  both turns, with the overtaking and jump bounds as errors, and `make model-switches` shows each
  hazard on release 2.1's logic.

## Release 2.1

Release 2.1 fixes a fault that every earlier release shares: bursts of one-cell packets above the
window limit let the reports run ahead of the releases until a full window discarded a legal packet,
and its source then waited for the release timeout (run record "Release 2.1 saturation fix"). The
interface promises every such packet delivered in order. What changed:

- The reorder manager holds the reports of a crowded window, whose expected packet is complete and
  which holds an entry 9 or more ahead, while packets are being released. The release round robin
  jumps to a crowded window that holds a plane's head report. A window macro's flop queue is closed
  for a cycle after both lanes are granted stores for it, so no store can find it full, and the plane
  arbiter keeps its turn in two-grant cycles so that plane 1 gets its share of reports.
- The interface states the outcome above the window limit for one-cell and two-cell packets, and the
  design plan the flop queue's refusal and the crowded windows.
- The testbench judges bursts above the limit by the saturating regime's promises, and the sign-off's
  run lists of both bins hold them. `make sim-beyond` runs thirty seeds of each.
- The fix changes the report and release grants, whose fan-out reaches 404 register inputs, so it
  is a new layout rather than an ECO on release 2.0's database (`make eco-size`). The layout keeps
  release 2.0's outline, pins and pin order, which the sign-off's frozen table holds.
- The views check counts only the load-dependent part of the port driver's delay, as the timer does
  (run record "Egress input margin of the timing models"). The SS model's `eg_ready` setup margin
  reads +22.0 ps, where it read -2.2 ps.
- Plane 0's ready synchronizer's first stage lies 3.4 um from its launching flop in the new layout
  (`make sync-report`), and every first stage lies within 3.4 um of its flop, but its data pin sees a
  slew of 117.9 ps at SS against 21.0 to 93.2 ps at the others.
- The same layout serves the 1.475 GHz bin (`rru-1g475-eco1` with release 1.x's limits and the bench
  at 678 ps, with the func constraints of `constraints/bins/`), but no whole sign-off run of that bin
  was made.

## Release 2.0

Release 2.0 has release 1.1's function and testbench: the overrun drop and `ERROR` register are
part of the RTL, and the testbench is release 1.1's, unchanged for the grade. What changed:

- `core_clk` is 645 ps in the design description (each of the twelve bench runs with
  `+period_ns=0.645`), the functional constraints, the simulation makefile and the four-state bench.
  The bench steps time in 1 ps, so its core clock runs at 646 ps and its ceiling is 396.3 Gb/s. The
  interface, plan and integration notes give the derived figures at 645 ps, and the integration notes
  give both grades where they differ.
- The outline is release 1.x's die and core, set as such (`flow/outline.tcl`), no longer sized from
  the netlist. Synthesis at 645 ps fills it to 62.0% at the floorplan.
- Two register groups are clocked 20 ps early: the buffer arbiter's candidate registers and the
  chase's link-read select (`flow/cts_prepare.tcl`, skew table `runs/skew-table.csv`). Setup repair
  aims 10 ps over the period.
- The core M5 straps are every 3.6 um instead of 5.4 um (run record "Power grid of the 1.55 GHz
  grade"), which brings both rails under release 1.x's sign-off IR figures and under the block's 2%
  share.
- Every synchronizer's two stages are placed beside the flop that launches the crossing
  (`flow/place_sync.tcl`), and the eight flops of the overrun change are on the scan chains.
- The run record "Speed grade 1.55 GHz" gives the starting path count by class on release 1.1's
  database at 645 ps, each fix with its gain, the loops, the offsets and the before-and-after table.

## Releases 1.0 and 1.1

Both stay buildable from their tags; `main` no longer holds their patches, ECO stage or
configurations.

- Release 1.0 is the tag `v1.0` (commit 346ea2f): `make signoff` there builds it and runs
  `signoff/rru.toml`. It is not signed off: its mutant score stays open at 25 of 30. The released
  interface text on sender errors is wrong for release 1.0 as built (Louny-RRU integration notes,
  Sender errors in release 1.0).
- Release 1.1 is the tag `v1.1` (commit c23742e): release 1.0 plus the plane overrun flag as an ECO
  on its routed database. `make eco`, then `make eco1-src eco1-synth eco1` there rebuild its database;
  `signoff run signoff/rru-eco1.toml` signs it off (SIGNOFF PASS, 29 passed). A rebuild from a fresh
  checkout of `v1.1` in this release's work gave the ECO DEF sha256 3825bdf6... and release 1.0's
  final DEF aaba8466..., both unchanged.

## Building and checking

The project needs the `signoff` command (the sign-off), the OpenROAD flow scripts in `$FLOW_HOME`
with the ASAP7 platform, and the tools named in [tools/README.rst](tools/README.rst), which says
which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the landing check: reference-model tests, the bench from a random start, `signoff run --only lock,design,bench,mutants,coverage` and the release-latency check beside the flow through detailed routing and the ECO round with its gate, the equivalence proof of its netlist, the early sign-off on the placed DEF, the floorplan and scan check, the IR analysis's feed points against the final layout, and the self-tests of the project's own checks |
| `make sim` | the testbench's twelve runs in Verilator, from zero and from a random start state, `make sim-beyond`, `make sim-three-planes`, `make sim-four-planes`, `make sim-tie-rate` and `make sim-credit` |
| `make model`, `make model-switches` | the Murphi models of the protocol, the pipeline and the reorder manager, and the reorder model with release 2.1's logic switched back in, which shows each hazard's counterexample (not in CI) |
| `make final`, `make views` | the layout to GDS, and the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both modes per corner) |
| `make eco` | one ECO round on the routed database, then the final database, GDS and views again |
| `make paths`, `make paths-grt` | the three one-cycle loops, the 20 worst core_clk paths and the slack on both sides of every macro clock pin at SS, on the flow's parasitics and on those of the last sign-off run of the same DEF, or on a global-routed database |
| `make endpoints` | every setup endpoint within `ENDPOINT_BOUND` ps at SS, counted by class, on the final database or on `ENDPOINT_DATABASE` with a sign-off run's `ENDPOINT_SPEF` |
| `make sync-report` | each synchronizer's first stage: the slew at its data pin, its distance from the launching flop and the crossing's slack |
| `make offset-picture` | the layout with the registers of the clock schedule marked |
| `make equiv` | equivalence of the routed netlist with the RTL |
| `make checks` | the project's own checks of clocks and the skew table, hold-buffer and SLVT shares, scan shift, four-state reset, the IR analysis's feed points, the views and the release latency |
| `make power-sources` | writes the IR analysis's feed points from the final layout into `signoff/rru.common.toml` |
| `make ir-share`, `make ir-layers` | the static IR drop of the block's grid against its 2% share, with the macros at the grade's figures, on `IR_DATABASE` and the sign-off run's per-instance power `IR_POWER`, and the same drop split by layer and via |
| `make signoff` | the 1.55 GHz bin from a fresh clone: synthesis, the flow with its one ECO round (behind a stamp of the DEF it wrote, so that no rerun rewrites a signed DEF) and views, release 2.2's database from its commit, the whole sign-off of `signoff/rru-1g55.toml` and the project's own checks (`SIGNOFF_FLAGS=--record` records the figures) |
| `make signoff-1g475` | the 1.475 GHz bin through the same chain, with the func constraints at 678 ps in the views, the whole sign-off of `signoff/rru-1g475.toml` and the project's own checks at 678 ps; `EXPECT_DEF=SHA256` stops it before the sign-off if the final DEF differs from the other bin's |
| `make release-2.2`, `make release-2.1`, `make release-2.0` | an earlier release's database, rebuilt from its commit in `build/release-VERSION`, with the final DEF's sha256 |
| `make eco-size` | the register inputs whose next state the change since release 2.2 touches, the registers it adds, and the cells that copying their cones onto release 2.2's database would take |
| `make sim-beyond` | thirty seeds of each run above the window limit at `TB_PERIOD_NS`, the saturating bursts judged 2 fab cycles inside the bound |
| `make sim-three-planes`, `make sim-four-planes` | the stall run's discard phases, lag rounds and tie phases in a build of the bench at three planes, and its tie phases at four planes, at `TB_PERIOD_NS` |
| `make sim-tie-rate` | the stall run's tie-rate phase alone at seeds 1 to 40 at `TB_PERIOD_NS` |
| `make sim-credit` | five traffic shapes within the window limit, each held to the 10-cycle credit return: in-order one-cell packets on two planes at uneven rates, one source's same-cycle pairs with E on either plane, once and in three rounds, packets of 3 to 64 cells on every plane at the rate of its credits, and six long packets interleaved cell by cell on one plane in four rounds, with short packets on another plane in every second round, at 195 seeds and plane counts of two to four at `TB_PERIOD_NS` |
| `make sim-backlog` | one-cell packets of every source behind a standing backlog (`+test=small +backlog_planes=random` and `fixed`) at seeds 1 to 400 at `TB_PERIOD_NS` (0.678 or 0.645), each run the worst of its three windows, held to the floors of Status; about 12 minutes at `SIM_JOBS=8` |
| `make trace-reorder` | one source's reports, releases and window state, and the reports taken against the packets released |
| `make credit-probe` | each late plane credit of the run in `PROBE_ARGS` on the RTL in `BENCH_RTL`, with what kept the head report from its grant over the cell's wait |

Build results go to `build/`.

## Contents

| folder | contents |
|---|---|---|---|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench, the release-latency monitor, and simulation models of the SRAM macros |
| model/ | Python reference model, bank model and Murphi models |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | floorplan, pins, macros, power grid, scan, clock tree, routing, ECO, report, picture and view scripts |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
| scripts/ | the project's own checks, for what the sign-off does not measure |
| signoff/ | sign-off limits, configuration and open items |
| doc/ | specification, plan, integration notes and design review |
| runs/ | the table of runs, their records and the skew table |
| tests/ | test inputs: model cases and the checks' bad inputs |
