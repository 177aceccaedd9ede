# Louny-RRU

Louny-RRU is the packet reassembly and reorder slice of a line-card fabric interface chip. It takes
32-byte cells from the fabric planes, rebuilds the packets of the 32 sources that it owns in a banked
cell buffer, puts each source's packets back in sequence, and sends them to the egress queue manager
at one cell per core cycle. The block `rru` is one flat ASAP7 layout with 12 SRAM macros, clocked at
1.475 GHz (core_clk), 1.0 GHz (fab_clk) and 250 MHz (mgmt_clk). It is built with two fabric planes,
the count that trial synthesis put nearest the planned 80,000 cells (see the run record "Trial
synthesis and the number of planes" in runs/).

![routed layout](runs/pictures/routed_5_small.png)

The slice is **not signed off**. The last sign-off run ended SIGNOFF OPEN with 24 checks passed,
among them slack, clocks, ir, lvs, drc, crossings, equivalence and power. Everything that failed is
the one failing testbench run (small) and the checks that need every run to pass: bench, coverage,
mutants and gatesim, each listed in `signoff/pending` (see Status below).

## Targets and results

Figures are from the flow run and the sign-off run of the run record "Power grid for the IR limit" (RTL frozen at
cd9ec1f, power grid rebuilt, then the scripted ECO round on the routed database, which found nothing
to repair). Setup is at SS 0.63 V 100 C with 5% OCV; hold at SS and FF.

| target | specification | measured | source |
|---|---|---|---|
| setup, both modes, SS | 678 / 1000 / 4000 ps | +20.7 ps worst (func, SS); shift +2217.5 ps | sign-off run, slack check (42 of 42 items) |
| hold, both modes, SS and FF | 8 ps uncertainty | +3.1 ps worst (FF, both modes) | same |
| core_clk setup | 678 ps, 20 ps uncertainty | +16.9 ps WNS, TNS 0 | final database, layout tool timing |
| fab_clk setup | 1000 ps, 30 ps uncertainty | +114.6 ps | same |
| mgmt_clk setup | 4000 ps, 100 ps uncertainty | +1514.0 ps | same |
| hold, SS and FF | 8 ps uncertainty | +6.1 ps worst (fab_clk, FF) | same |
| insertion delay | at most 380 ps | 299.9 ps core, 333.9 ps fab, 148.2 ps mgmt (SS); latency 298.5 ps in sign-off | own clock check, sign-off clocks check |
| skew without offsets | at most 60 ps | 49.0 ps core, 44.6 ps fab, 10.6 ps mgmt at SS; 41.8 ps core at FF; 47.4 ps in sign-off | own clock check, sign-off clocks check |
| scheduled offsets | within 120 ps | none scheduled | own clock check |
| hold-buffer share | under 7% of cell area | 4.59% (1,046.1 of 22,776.3 um2) | own check |
| SLVT share | at most 32% of cells | 10.40% | own check |
| starting utilization | 62% | 63.9% placed, 67.2% routed | flow figures |
| router violations | none | 0 | router report |
| static IR drop | 3% per rail (2% the block's share) | 2.55% VDD, 2.74% VSS; **over the 2% share** | sign-off run, ir check |
| DRC, LVS | clean | clean (no class beyond the stock block's) | sign-off run |
| sustained egress | 377 Gb/s | 377.4 Gb/s | testbench, +test=workload, Verilator |
| ingress per plane | 253 Gb/s | 256.0 Gb/s | testbench, +test=burst, Verilator |
| release latency | 8 core cycles | not measured from its reference point by a committed bench; 17.4 cycles from `pl_cell` to the first beat, crossing included | testbench, +test=latency |
| credit return | 10 fab cycles | 7 cycles worst in eleven runs; 23 cycles in +test=small (fails) | testbench |

## Status

The RTL is frozen at commit cd9ec1f. Later RTL changes need a reason from a report, a review or a
failing test. It synthesizes to 104,788 cells, 33,558 of them registers. Eleven of the twelve
testbench runs pass. The small run fails: with one-cell packets held at the egress rate, nearly every
packet is stored in the reorder window and read back, and the two single-port window macros pass at
most one stored packet per core cycle, so the planes wait and their credits return up to 23 fab
cycles late. Mutants, coverage and gate-level simulation need every run to pass and are open on it.
The same cause shows in reset_min with seeds 4 and 5, which the sign-off does not run: the one-cell
packets that prime the sources return credits 13 to 18 fab cycles late.

The block is flat, so its one level is its flat timing: the requirements' flat timing across a
hierarchy is the sign-off run's own slack check on this layout, and no separate script is needed.

The static IR drop meets its 3% limit, but not the block's own 2% share of it (design review R12):
2.55% on VDD and 2.74% on VSS, worst at the link macros in the spine. The integration notes give the
figures and the chip's remaining share. Each open item stands in `signoff/pending` with its figure.

## Building and checking

The project needs the `signoff` command (the sign-off), the OpenROAD flow scripts in `$FLOW_HOME`
with the ASAP7 platform, and the tools named in [tools/README.rst](tools/README.rst), which says
which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the landing check: reference-model tests, `signoff run --only lock,design,bench,mutants,coverage`, the flow through detailed routing with its gate, the equivalence proof of its netlist, the early sign-off on the placed DEF, the floorplan and scan check, the IR analysis's feed points against the final layout, and the self-tests of the project's own checks |
| `make sim` | the testbench's twelve runs in Verilator |
| `make model` | the Murphi models of the protocol and the pipeline (not in CI) |
| `make final`, `make views` | the layout to GDS, and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC per mode) |
| `make paths` | the worst paths of the three one-cycle loops, the 20 worst core_clk paths and the slack on both sides of every macro clock pin at SS, on the flow's parasitics and on those of the last sign-off run of the same DEF |
| `make equiv` | equivalence of the routed netlist with the RTL |
| `make checks` | the project's own checks of clocks, hold-buffer and SLVT shares, scan shift, four-state reset and the IR analysis's feed points |
| `make power-sources` | writes the IR analysis's feed points from the final layout into the sign-off configuration |
| `make signoff` | the layout to GDS with its ECO round, the whole sign-off on it, and the project's own checks |

Build results go to `build/`.

## Contents

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking testbench, and simulation models of the SRAM macros |
| model/ | Python reference model, bank model and Murphi models |
| constraints/ | SDC for the functional and scan-shift modes |
| flow/ | floorplan, pins, macros, power grid, scan, clock tree, routing, ECO and view scripts |
| tools/ | everything specific to the synthesis, layout, simulation and equivalence tools |
| scripts/ | the project's own checks, for what the sign-off does not measure |
| signoff/ | sign-off limits, configuration and open items |
| doc/ | specification, plan, integration notes and design review |
| runs/ | the table of runs and their records |
| tests/ | test inputs: model cases and the checks' bad inputs |
