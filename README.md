# Louny-RRU

Louny-RRU is the packet reassembly and reorder slice of a line-card fabric interface chip. It takes
32-byte cells from the fabric planes, rebuilds the packets of the 32 sources that it owns in a banked
cell buffer, puts each source's packets back in sequence, and sends them to the egress queue manager
at one cell per core cycle. The block `rru` is one flat ASAP7 layout with 12 SRAM macros, clocked at
1.475 GHz (core_clk), 1.0 GHz (fab_clk) and 250 MHz (mgmt_clk). It is built with two fabric planes,
the count that trial synthesis put nearest the planned 80,000 cells (see the run record "Trial
synthesis and the number of planes" in runs/).

![routed layout](runs/pictures/release_1_0_small.png)

Release 1.1 (run record "Release 1.1 sign-off") adds the plane overrun flag as an ECO on the routed
release 1.0 database. Its sign-off configuration `rru-eco1` ended **SIGNOFF PASS** with 29 checks
passed, the mutant score among them (26 of 30 on the patched RTL). Setup in func mode is +20.7,
+118.7 and +153.9 ps at SS, TT and FF, hold +27.8, +21.7 and +13.5 ps, 83 cells were added and none
moved. The block's own 2% share of the IR drop is still missed on VSS (2.36%, `make ir-share`).
The release 1.0 configuration below stays open on its mutant score.

The slice is **not signed off**. The release run of commit 5a124f2 (run record "Release 1.0
sign-off") ended SIGNOFF OPEN with 27 checks passed, among them bench, coverage, gatesim, slack in
both modes at SS, TT and FF, clocks, ir, drc, lvs, equivalence and power. The one open check is the
mutant score, 25 of 30 against 26, with five survivors that no test within the interface's bounds
reaches. It stands in `signoff/pending` with its reasons.

## Targets and results

Figures are from the release run: `make signoff` from a clean checkout of 5a124f2 (RTL frozen at
cd9ec1f), through the flow, the ECO round, the hand-off views, the whole sign-off and the project's
own checks. Setup is at SS 0.63 V 100 C with 5% OCV, and hold at SS and FF.

| target | specification | measured | source |
|---|---|---|---|
| setup, func, SS / TT / FF | 678 / 1000 / 4000 ps, 5% OCV | +20.7 / +118.8 / +153.9 ps, TNS 0 | sign-off run, slack check (42 of 42 items) |
| setup, shift, SS / TT / FF | 5 ns on every clock | +2217.4 / +2435.8 / +2551.5 ps, TNS 0 | same |
| hold, both modes, SS / TT / FF | 8 ps uncertainty | +27.2 / +21.7 / +13.5 ps, TNS 0 | same |
| core_clk setup in the flow | 678 ps, 20 ps uncertainty | +16.9 ps WNS, TNS 0 | final database, layout tool timing |
| fab_clk, mgmt_clk setup in the flow | 1000 ps, 4000 ps | +114.6 ps, +1508.2 ps | same |
| hold at FF in the flow | ECO margin 12 ps | +13.7 ps core, +14.5 fab, +14.8 mgmt | same |
| three loops at SS | met | chase +43.7 ps, free-list pop +79.8 ps, context +123.2 ps | `make paths` on the sign-off parasitics |
| insertion delay | at most 380 ps | 299.9 ps core, 334.0 ps fab, 148.2 ps mgmt (SS); 298.5 ps latency in sign-off | own clock check, sign-off clocks check |
| skew without offsets | at most 60 ps | 49.0 ps core, 44.7 ps fab, 10.6 ps mgmt at SS; 41.8 ps core at FF; 47.4 ps in sign-off | same |
| scheduled offsets | within 120 ps | none scheduled (`runs/skew-table.csv`) | own clock check |
| hold-buffer share | under 7% of cell area | 5.51% (1,266.8 of 22,997.0 um2) | own check |
| SLVT share | at most 32% of cells | 10.12% | own check |
| starting utilization | 62% | 63.9% placed, 67.9% routed | flow and sign-off figures |
| die area | at most 56,500 um2 | 56,475.8 um2 (469.0 x 120.4 um) | sign-off placement check |
| router violations | none | 0 | router report, sign-off routing check |
| static IR drop | 3% per rail (2% the block's share) | 2.55% VDD, 2.74% VSS; **over the 2% share** | sign-off ir check |
| DRC, LVS | clean | clean (no class beyond the stock block's) | sign-off drc and lvs checks |
| power | none given | 188.3 mW at TT, 100.0 mW of it in the macros | sign-off power check |
| sustained egress | 377 Gb/s | 377.3 Gb/s | +test=workload, sign-off bench |
| one-cell packets behind a standing backlog | 377 Gb/s | **375.3 Gb/s**, limited by the two single-port window macros | +test=small, sign-off bench |
| ingress per plane | 253 Gb/s | 256.0 Gb/s | +test=burst, sign-off bench |
| release latency | 8 core cycles | 7 core cycles | `make check-release-latency` |
| credit return | 10 fab cycles within the window limit; 47 when one-cell packets saturate the windows | 7 cycles in every run and phase within the limit; 22 cycles saturated | sign-off bench |
| coverage | 90% of lines and branches | 99.14% lines, 98.95% branches | sign-off coverage check |
| mutants | 26 of 30, 14 of 20 in control logic | **25 of 30**, 20 of 20 | sign-off mutants check |

## Status

The RTL is frozen at commit cd9ec1f and synthesizes to 106,851 cells, 33,558 of them registers, in
the release run of release 1.0 (a clean checkout of 5a124f2; the sign-off counts 106,839 cells in
that netlist). The
routed block has 144,106 cells. All twelve testbench runs pass on the RTL and on both netlists, and
coverage reaches 99.1% of lines and 99.0% of branches.

Open items:

- Mutants: 25 of 30 caught over all modules, against 26 (20 of 20 in control logic). Two survivors
  are redundant logic, one moves a FIFO entry's write half a fab cycle with the same data, and two
  lower throughput only where one-cell packets saturate the reorder windows, within that regime's
  bound. Three rounds of tests were aimed at them (run record "Credit regimes, test quality and
  release latency").
- One-cell packets behind a standing backlog are delivered at 375.3 Gb/s, against 377 Gb/s. The
  requirements fix the reorder window at two single-port macros, which pass one stored packet per
  core cycle, and nearly every such packet is stored. The interface states credit return in two
  regimes: within 10 fab cycles below the window limit, and within 47 fab cycles with at least
  188.8 Gb/s once one-cell packets saturate the windows.
- The static IR drop meets its 3% limit but not the block's own 2% share (design review R12):
  2.55% on VDD and 2.74% on VSS, worst at the link macros in the spine. With the macros at the
  requirements' 42 mW for IR analysis (`make ir-share`, run record "Static IR drop against the
  block's share"), VDD meets the share at 1.81% and VSS misses it at 2.37%, at cells along the
  bottom edge. The integration notes give the chip's remaining share.

Known weaknesses: the 10-cycle regime is tested with steady pairs and with bursts into one window
macro, not with every traffic shape that its averaged condition allows. Packets of two cells beyond
the egress rate fall in neither credit regime. In release 1.1, a clear and an overrun that meet in
the same core cycle leave the bit set, which the ports cannot show, so no test covers that order.
The eight flops of the ECO are on no scan chain, so no scan test reaches them.

The block is flat, so its one level is its flat timing: the requirements' flat timing across a
hierarchy is the sign-off run's own slack check on this layout, and no separate script is needed.

## Release 1.0

Release 1.0 is the tag `v1.0`. Its layout, views and sign-off figures are those of the release run
of commit 5a124f2. The commits between that commit and the tag change documents and run records,
and make the floorplan check build the placed DEF that it reads, which `make signoff` had not built
(the check passed in the release checkout once that DEF was written). It is not signed off, because
the mutant check stays open. Signed off within it: function on the RTL and
both netlists, coverage, equivalence, crossings, setup and hold in both modes at SS, TT and FF,
clocks, electrical rules, the power grid and IR drop against 3%, routing, DRC and LVS. Listed: the
mutant score, one-cell packets behind a standing backlog, and the block's 2% IR share. The hand-off
views are built by `make views` and read back by `make check-views`; none is committed.

The released interface text on sender errors is wrong for release 1.0 as built. It says that a cell
sent without a credit may cost that cell or an unread one, but such a cell overwrites the oldest unread
FIFO entry, so duplicated or torn cells can follow, not only a lost one. The integration notes
(Louny-RRU integration notes, Sender errors in release 1.0) describe what happens. Release 1.1 drops
such a cell at the port and flags it in the `ERROR` register.

## Release 1.1

Release 1.1 is release 1.0 plus a functional ECO on its routed database: a cell that a sender
transfers without a credit is dropped at the port and sets its plane's bit in the new `ERROR`
register at 0x0014 (Louny-RRU interface, Plane ports and credits and Error register). The frozen
RTL, testbench and flow are unchanged, and `make eco` rebuilds the release 1.0 database bit for bit.
The change is `eco/rtl.patch` and `eco/tb.patch`, which make applies to a copy in `build/eco1/src`,
and a scripted stage (`make eco1`, `flow/eco1_edit.tcl`) that edits the routed database, places the
new cells among the locked ones, routes incrementally and writes the DEF, GDS and views. Its sign-off
configuration is `signoff/rru-eco1.toml`, with the same locked limits, a frozen table against the
release 1.0 DEF, the overrun crossing and the ECO's own goals.

Changed since release 1.0:

- the overrun drop and `ERROR`, with the interface's read bound and clear window in port edges, the
  plan's derivation of the crossing, the reference model, and an overrun phase in the errors run that
  every other run backs with a read of `ERROR` at its end
- the ingress assertions wait for the first reset of their domain, and `make sim` and CI run the
  bench from Verilator's random initial values as well (the synthesized netlist is byte-identical)
- `make ir-share` measures the grid against the block's 2% share with the macros at the
  requirements' figures
- the hand-off views of the ECO (`make views-eco1`), its own checks (`make checks-eco1`) and its
  equivalence proof against the resynthesized patched RTL (`make equiv-eco1`)
- the settings that both sign-off configurations share stand in `signoff/rru.common.toml`

Still open: the mutant score of both configurations, the static IR drop on VSS against the block's
2% share, and one-cell packets behind a standing backlog (see Status).

## Building and checking

The project needs the `signoff` command (the sign-off), the OpenROAD flow scripts in `$FLOW_HOME`
with the ASAP7 platform, and the tools named in [tools/README.rst](tools/README.rst), which says
which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the landing check: reference-model tests, the bench from a random start, `signoff run --only lock,design,bench,mutants,coverage`, the release-latency check and the ECO's patched bench beside the flow through detailed routing and the hold round with its gate, the equivalence proof of its netlist, the early sign-off on the placed DEF, the floorplan and scan check, the IR analysis's feed points against the final layout, the self-tests of the project's own checks, and the ECO stage with its equivalence proof |
| `make sim` | the testbench's twelve runs in Verilator, from zero and from a random start state |
| `make model` | the Murphi models of the protocol and the pipeline (not in CI) |
| `make final`, `make views` | the layout to GDS, and the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both modes per corner) |
| `make paths` | the worst paths of the three one-cycle loops, the 20 worst core_clk paths and the slack on both sides of every macro clock pin at SS, on the flow's parasitics and on those of the last sign-off run of the same DEF |
| `make paths-grt` | the three loops and the worst core_clk paths on the global-routed database, to price a grid |
| `make equiv` | equivalence of the routed netlist with the RTL |
| `make checks` | the project's own checks of clocks and the skew table, hold-buffer and SLVT shares, scan shift, four-state reset, the IR analysis's feed points, the views and the release latency |
| `make power-sources` | writes the IR analysis's feed points from the final layout into `signoff/rru.common.toml`, which every sign-off configuration of the slice includes |
| `make ir-share` | the static IR drop of the block's grid against its 2% share, with the macros at the requirements' figures, on `IR_DATABASE` and the sign-off run's per-instance power `IR_POWER` |
| `make ir-layers` | the same drop split by layer and via along the largest current from the worst pins to a feed point |
| `make eco1-src`, `make eco1-synth` | the copy of the RTL and testbench with the release 1.1 patches, and its synthesis |
| `make eco1`, `make views-eco1` | the release 1.1 ECO on the routed release 1.0 database, with its report (`build/eco1/flow/eco1_report.txt`) and picture, and its hand-off views |
| `make equiv-eco1`, `make checks-eco1` | equivalence of the ECO's netlist with the patched RTL, and the project's own checks on the ECO |
| `make signoff` | release 1.0 to GDS with its hold round and views, the ECO on it, both sign-off configurations in turn, and the project's own checks on each (`SIGNOFF_FLAGS=--record` records the figures) |

Build results go to `build/`.

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench, the release-latency monitor, and simulation models of the SRAM macros |
| model/ | Python reference model, bank model and Murphi models |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | floorplan, pins, macros, power grid, scan, clock tree, routing, ECO, report and view scripts |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
| scripts/ | the project's own checks, for what the sign-off does not measure |
| signoff/ | sign-off limits, configuration and open items |
| doc/ | specification, plan, integration notes and design review |
| runs/ | the table of runs, their records and the skew table |
| tests/ | test inputs: model cases and the checks' bad inputs |
