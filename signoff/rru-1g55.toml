# Release 2.3 in the 1.55 GHz bin.
include = ["signoff/rru-1g55.limits.toml", "signoff/rru.common.toml"]
name = "rru-1g55"
design = "design.json"

# the flow's build folder, which a trial run moves with -D flow=FOLDER
[vars]
flow = "build/flow"
release_2_2 = "build/release-2.2/build/flow"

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

# Chip integration holds the abstract of releases 2.0 to 2.2, so the new layout keeps release 2.2's
# ports, pin shapes, pin order and outline (make release-2.2 rebuilds that database from its commit).
[frozen]
start = "$release_2_2/results/asap7/rru/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the block is dropped into the slot and abstract of releases 2.0 to 2.2"
