# Release 2.3 in the 1.475 GHz bin, on the layout of the 1.55 GHz bin, with the testbench at 678 ps
# (make design-1g475 writes its design description).
include = ["signoff/rru.limits.toml", "signoff/rru.common.toml"]
name = "rru-1g475"
design = "build/design_1g475.json"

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
sdc = ["constraints/bins/rru_func_1g475.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rru_shift.sdc"]

# Chip integration holds the abstract of releases 2.0 to 2.2, so the new layout keeps release 2.2's
# ports, pin shapes, pin order and outline (make release-2.2 rebuilds that database from its commit).
[frozen]
start = "$release_2_2/results/asap7/rru/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the block is dropped into the slot and abstract of releases 2.0 to 2.2"
