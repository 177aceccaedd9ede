ifndef TOOLS_MK

TOOLS_MK := 1
SYNTHESIS = gatesyn
LAYOUT = /usr/local/bin/laypnr
SIMULATOR = poppy
EQUIVALENCE = eqcheck

# synthesis: $(call synthesize,OUT_DIR,SDC,SOURCES)
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1

# simulation, with {files} a file list, {top} the top module and {seed} the seed
SIM_CMD = $(SIMULATOR) sim -f {files} --top {top} --seed {seed}

# a script of OpenROAD commands in the layout tool: $(call layout_run,SCRIPT,LOG)
layout_run = $(LAYOUT) -exit $(1) > $(2) 2>&1

# options of the layout tool's own, handed to the flow's stages
# the tree builder spends skew on setup unless it is bounded, and routing adds some of its own; at
# 40 ps the routed tree clocked capture registers up to 57 ps before their launch registers
# A write-queue entry's clock gate serves flops spread over the whole die, so the gates are copied
# near their sinks, or the gated branches end up to 60 ps later than the rest.
# The die is fixed and has room, so repairs may spend more area on period than by default, and
# long late nets to the spine's macros get free tracks beside them.
LAYOUT_FLOW_ARGS = CTS_TOOL_ARGS='-max_skew 30 -clone_clock_gates' PNR_AREA_PER_PERIOD=10 PNR_WIDE_LATE_NETS=1

# the layout tool's repair of routed timing, which the ECO round sources in place of its own steps
LAYOUT_ECO_REPAIR = tools/eco_repair.tcl

endif
