# rru-1g55: the slice's faster speed grade, from its specification: core_clk at 1.55 GHz (645 ps)
# and the macro power at that rate; every other limit is the 1.475 GHz grade's
kind = "block"
kit = "asap7"

# planned size, from the specification
cells = 80000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power for the IR analysis, at full rate: the 1.475 GHz figures (7, 2 and 1 mW) scaled by
# 678/645 for one access per 645 ps cycle, rounded up
[power]
macro_mw.fakeram7_256x256 = 7.36
macro_mw.fakeram7_256x32 = 2.11
macro_mw.fakeregfile_32x46 = 1.06

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.645
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "mgmt_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.100]

# scan shift at 200 MHz on every clock
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "fab_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "mgmt_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.100]

# plane ingress and credit return, on fab_clk
[[timing.port]]
name = "pl_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# egress bus, on core_clk
[[timing.port]]
name = "eg_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.300]

# register port, on mgmt_clk
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# sustained egress rate: one 256-bit cell per core cycle. The testbench's 1 ps time step rounds
# the half period up, so its core clock is 646 ps and its ceiling 396.3 Gb/s; the bar keeps the
# 1.475 GHz grade's allowance of 0.15% (377.0 of 377.6)
[[goal]]
figure = "bench_egress_gbps"
min = 395.6

# ingress peak on each plane: one cell per fab cycle
[[goal]]
figure = "bench_ingress_plane_gbps"
min = 253.0

# the 1.475 GHz grade's outline: the same slot, so the same die
[[goal]]
figure = "die_area_um2"
max = 56500.0
