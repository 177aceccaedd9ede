# Louny-RRU

Louny-RRU is the packet reassembly and reorder slice of a line-card fabric interface chip. It takes
32-byte cells from the fabric planes, rebuilds the packets of the 32 sources that it owns in a banked
cell buffer, puts each source's packets back in sequence, and sends them to the egress queue manager
at one cell per core cycle. The block `rru` is one flat ASAP7 layout with 12 SRAM macros, clocked at
1.475 GHz (core_clk), 1.0 GHz (fab_clk) and 250 MHz (mgmt_clk). It is built with two fabric planes,
the count that trial synthesis put nearest the planned 80,000 cells (see runs/trial-synthesis.rst).

![routed layout](runs/pictures/routed_small.png)

The slice is **not signed off**. The routed database meets setup and hold at both corners in the
layout tool's own timing, but the sign-off run still fails on the items listed in `signoff/pending`
(see Status below).

## Targets and results

Figures are from the flow run recorded in runs/routed.rst (commit of the RTL: 2232e8a and the
allocator change before it) and from the sign-off run recorded there. Setup is at SS 0.63 V 100 C
with 5% OCV; hold at SS and FF.

| target | specification | measured | source |
|---|---|---|---|
| setup, both modes, SS | 678 / 1000 / 4000 ps | +37.1 ps worst | sign-off run, slack check |
| hold, both modes, SS and FF | 8 ps uncertainty | +9.8 ps worst | sign-off run, slack check |
| core_clk setup | 678 ps, 20 ps uncertainty | +31.1 ps WNS, TNS 0 | routed database, layout tool timing |
| fab_clk setup | 1000 ps, 30 ps uncertainty | +194.6 ps | same |
| mgmt_clk setup | 4000 ps, 100 ps uncertainty | +1534.6 ps | same |
| hold, SS and FF | 8 ps uncertainty | +4.1 ps worst (fab_clk, SS) | same |
| insertion delay | at most 380 ps | 269 ps core, 320 ps fab, 139 ps mgmt (SS); 278 ps latency in sign-off | same |
| skew without offsets | at most 60 ps | 30.7 ps core, 40.9 ps fab (SS); 36.6 ps in sign-off | same |
| scheduled offsets | within 120 ps | none scheduled | same |
| hold-buffer share | under 7% of cell area | 4.23% (829 of 19,583 um2) | same |
| SLVT share | at most 32% of cells | 8.2% | same |
| starting utilization | 62% | 62% outline, 66.5% routed | same |
| router violations | none | 0 | same |
| sustained egress | 377 Gb/s | 377.3 Gb/s | testbench, +test=workload, Verilator |
| ingress per plane | 253 Gb/s | 256.0 Gb/s | testbench, +test=burst, Verilator |
| release latency | 8 core cycles | not measured from its reference point by a committed bench; 17.5 cycles from `pl_cell` to the first beat, crossing included | testbench, +test=latency |
| static IR drop | 3% per rail | not measured: the power run needs a passing workload on the netlist | sign-off run |
| DRC, LVS | clean | LVS fails on GDS against database | sign-off run |

## Status

The RTL is complete at two planes and synthesizes to about 89,000 cells. The testbench passes six of
its twelve runs; the other six fail on late credits (the crossing FIFO's credits come back later
than the 10 fab cycles the specification allows while both planes run at full rate). Those runs are
listed in `signoff/pending`, and every sign-off check that needs the workload run (power, IR drop,
coverage, mutants, gate-level simulation) fails for the same reason. The GDS written by the flow does
not yet match the final database, so LVS fails. Each open item stands in `signoff/pending` with its
figure.

The RTL is not frozen.

## Building and checking

The project needs the `signoff` command (the sign-off), the OpenROAD flow scripts in `$FLOW_HOME`
with the ASAP7 platform, and the tools named in [tools/README.rst](tools/README.rst), which says
which tool runs each step.

| command | what it does |
|---|---|
| `make ci` | the landing check: reference-model tests, `signoff run --only lock,design,bench`, the flow through detailed routing with its gate, the early sign-off on the placed DEF, the floorplan and scan check, and the self-tests of the project's own checks |
| `make sim` | the testbench's twelve runs in Verilator |
| `make model` | the Murphi models of the protocol and the pipeline (not in CI) |
| `make final`, `make views` | the layout to GDS, and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC per mode) |
| `make equiv` | equivalence of the routed netlist with the RTL |
| `make checks` | the project's own checks of clocks, hold-buffer and SLVT shares, scan shift and four-state reset |
| `make signoff` | the whole sign-off on the final layout |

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
