export DESIGN_NAME = rru
export DESIGN_NICKNAME = rru
export PLATFORM = asap7

flow_dir := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
project_dir := $(abspath $(flow_dir)/..)

# synthesis runs before the flow, which takes its netlist as it stands
export SYNTH_NETLIST_FILES ?= $(project_dir)/build/flow/synth/rru.v
export SDC_FILE = $(project_dir)/constraints/rru_func.sdc

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
sram_macros = fakeram7_256x256 fakeram7_256x32 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(sram_macros),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(sram_macros),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
export PRE_FLOORPLAN_TCL = $(flow_dir)/outline.tcl
export POST_FLOORPLAN_TCL = $(flow_dir)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(flow_dir)/macros.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MACRO_PLACE_HALO = 2 2
export PDN_TCL = $(flow_dir)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export POST_GLOBAL_PLACE_TCL = $(flow_dir)/scan_stitch.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
