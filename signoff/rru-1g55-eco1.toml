# Release 2.1, the saturation fix, signed off in the 1.55 GHz bin. The configuration keeps the name
# that the plan gives it, although the fix is a new layout of the design rather than an ECO.
include = ["signoff/rru-1g55.limits.toml", "signoff/rru.common.toml"]
name = "rru-1g55-eco1"
design = "design.json"

# the flow's build folder, which a trial run moves with -D flow=FOLDER
[vars]
flow = "build/flow"
release_2_0 = "build/release-2.0/build/flow"

[files]
synth = "$flow/synth/rru.v"
def = "$flow/results/asap7/rru/base/6_final.def"
gds = "$flow/results/asap7/rru/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rru_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rru_shift.sdc"]

# Chip integration holds release 2.0's abstract, so the new layout keeps its ports, pin shapes, pin
# order and outline (make release-2.0 rebuilds that database from its commit).
[frozen]
start = "$release_2_0/results/asap7/rru/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the block is dropped into release 2.0's slot and abstract"
