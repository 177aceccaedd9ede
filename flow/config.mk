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
# Clock trunks are sized on M5 wires, and on M4 they detoured round the crowded rows beside the
# spine, which put 60 ps of skew on the egress registers.
export MIN_CLK_ROUTING_LAYER = M5

# placement
export POST_GLOBAL_PLACE_TCL = $(flow_dir)/global_place.tcl
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
# the tree is built from the register sinks alone, then the SRAMs, the port budgets and the
# timing repair follow in the hook, with the constraints read again in their post-tree form
export PRE_CTS_TCL = $(flow_dir)/cts_prepare.tcl
export POST_CTS_TCL = $(flow_dir)/cts.tcl
export FLOW_SDC = $(project_dir)/constraints/rru_func.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx24_ASAP7_75t_L $(CTS_TOOL_ARGS)
# the sign-off extracts its own parasitics and differs from the flow by a few ps either way, so
# setup repairs aim 10 ps over
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
# The repair's last steps on a near miss move register clocks, which took the skew among
# registers without an offset to 67 ps, so they are left out.
export SKIP_LAST_GASP = 1

# routing
export PRE_GLOBAL_ROUTE_TCL = $(flow_dir)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(flow_dir)/grt_report.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -verbose
# routed wires come out longer than global routes, so repairs keep a tenth of each limit in hand
export SLEW_MARGIN = 10
export CAP_MARGIN = 10

# finishing
# static IR drop is judged by the sign-off run, from the chip's feed points
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
