include = ["signoff/rru-1g55.limits.toml", "signoff/rru.common.toml"]
name = "rru-1g55"
design = "design.json"

# the flow's build folder, which a trial run moves with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/rru.v"
def = "$flow/results/asap7/rru/base/6_final.def"
gds = "$flow/results/asap7/rru/base/6_final.gds"

# the overrun level of each plane crosses from fab_clk into core_clk
[[crossing]]
scheme = "synchroniser"
from = ["gen_plane[*].u_ingress.u_fifo.overrun"]
reason = "a level held for at least one fab_clk cycle (1000 ps), longer than a core_clk cycle, so a two-flop synchronizer sees it at one core edge at least"
