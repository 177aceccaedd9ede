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

endif
