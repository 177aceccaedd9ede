include = "signoff/rru.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/rru/base/1_2_yosys.v"
def = "build/flow/results/asap7/rru/base/6_final.def"
gds = "build/flow/results/asap7/rru/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rru_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.sv"]

# port drivers and loads, and budgets in scan shift, where the specification gives none
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "pl_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "eg_*"
modes = ["shift"]
input_ns = [0.0, 0.34]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"
