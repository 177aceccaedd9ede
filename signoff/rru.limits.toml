# rru: the slice's sign-off limits, from its specification
kind = "block"
kit = "asap7"

# planned size, from the specification
cells = 80000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# macro power for the IR analysis, at full rate
[power]
macro_mw.fakeram7_256x256 = 7.0
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeregfile_32x46 = 1.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.678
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

# sustained egress rate: one 256-bit cell per core cycle
[[goal]]
figure = "bench_egress_gbps"
min = 377.0

# ingress peak on each plane: one cell per fab cycle
[[goal]]
figure = "bench_ingress_plane_gbps"
min = 253.0

# outline at RTL freeze: the frozen netlist at 62% starting utilization, 4:1
[[goal]]
figure = "die_area_um2"
max = 56500.0
