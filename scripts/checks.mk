CHECKS_BUILD ?= build/checks
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
FLOW_CONFIG ?= flow/config.mk
FLOW_RESULTS ?= build/flow/results/asap7/rru/base
PLACED_DEF ?= $(FLOW_RESULTS)/3_place.def
FINAL_DEF ?= $(FLOW_RESULTS)/6_final.def
FINAL_NETLIST ?= $(FLOW_RESULTS)/6_final.v
FINAL_SPEF ?= $(FLOW_RESULTS)/6_final.spef
CHECK_NETLIST ?= $(flow_netlist)
SCAN_CHAINS ?= $(FLOW_RESULTS)/scan_chains.csv
SKEW_SCHEDULE ?= $(FLOW_RESULTS)/skew_schedule.csv
# the skew table, which a run record can take with SKEW_TABLE=runs/FILE
SKEW_TABLE ?= $(CHECKS_BUILD)/skew_table.csv
FUNC_SDC ?= constraints/rru_func.sdc
VIEW_DIR ?= build/flow/views
VIEW_WORK ?= build/flow/view_work
# the RTL, testbench and release-latency monitor that the simulations read
CHECK_DESIGN ?= design.json
CHECK_FILE_LIST ?= tb/files.f
RELEASE_MONITOR ?= tb/rru_release_monitor.sv
# the included part of the sign-off configurations that holds the IR analysis's feed points
POWER_CONFIG ?= signoff/rru.common.toml
# the limits that the views check holds the timing models to
CHECK_LIMITS ?= signoff/rru-1g55.limits.toml
HOLD_BUFFER_PREFIX ?= hold
CHECK_SEED ?= 1
PLANES ?= $(shell sed -n 's/.*localparam int PLANES = \([0-9]*\);.*/\1/p' rtl/rru_pkg.sv)

# The tools make include defines SIM_CMD and layout_run, which runs a script in the place-and-route
# tool. The scripts fill in the {files}, {top} and {seed} of SIM_CMD.
SIM_CMD ?=

CHECK_MACROS := fakeram7_256x256 fakeram7_256x32 fakeregfile_32x46
CHECK_LEFS ?= $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lef/$(macro).lef)
check-libs = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_$(1)_nldm_*.lib*))) \
	$(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lib/NLDM/$(macro).lib)
NETLIST_MODELS := $(foreach macro,$(CHECK_MACROS),tb/macros/$(macro).sv)
RTL_MODELS := $(wildcard tb/macros/*.sv)

CHECK_PYTHON := PYTHONDONTWRITEBYTECODE=1 python3
CHECK_RUN = mkdir -p $(CHECKS_BUILD) && set -o pipefail &&

.PHONY: checks check-floorplan check-clocks check-hold-share check-slvt-share check-scan-shift \
	check-xprop check-xprop-netlist check-selftest check-power-sources power-sources check-views check-release-latency

checks: check-floorplan check-clocks check-hold-share check-slvt-share check-scan-shift check-xprop \
	check-xprop-netlist check-power-sources check-views check-release-latency

check-floorplan: $(PLACED_DEF)
	$(CHECK_RUN) $(CHECK_PYTHON) scripts/check_floorplan.py --def $(PLACED_DEF) --netlist $(CHECK_NETLIST) \
	  --pending signoff/pending --config $(FLOW_CONFIG) --platform-config $(CHECK_PLATFORM)/config.mk \
	  --lef $(CHECK_LEFS) --chains $(SCAN_CHAINS) --planes $(PLANES) \
	  | tee $(CHECKS_BUILD)/floorplan.log

# one timer session for each corner, since a session with both mixes their clock latencies
clock-session = CLOCK_CORNER=$(1) CLOCK_LEFS="$(CHECK_LEFS)" CLOCK_LIBS="$(call check-libs,$(2))" \
	CLOCK_DEF=$(FINAL_DEF) CLOCK_SDC=$(FUNC_SDC) CLOCK_SPEF=$(FINAL_SPEF) CLOCK_SCHEDULE=$(SKEW_SCHEDULE) \
	CLOCK_OUT=$(CHECKS_BUILD)/clocks/$(1) $(call layout_run,scripts/clock_corner.tcl,$(CHECKS_BUILD)/clocks/$(1).log) \
	|| echo "the $(2) timer session stopped, see $(CHECKS_BUILD)/clocks/$(1).log"

check-clocks:
	@test -n "$(strip $(call layout_run,x,y))" || { echo "FAIL  layout_run is not defined"; exit 1; }
	rm -rf $(CHECKS_BUILD)/clocks && mkdir -p $(CHECKS_BUILD)/clocks
	$(call clock-session,ss,SS)
	$(call clock-session,ff,FF)
	$(CHECK_RUN) $(CHECK_PYTHON) scripts/clock_check.py --sessions $(CHECKS_BUILD)/clocks --schedule $(SKEW_SCHEDULE) \
	  --table $(SKEW_TABLE) --source $(FINAL_DEF) $(FINAL_SPEF) $(SKEW_SCHEDULE) \
	  --commit "$$(git describe --always --dirty 2>/dev/null || echo unknown)" | tee $(CHECKS_BUILD)/clocks.log

# The hand-off views of make views, read back. The timer reads the netlist, parasitics and constraints
# of each mode and corner with the libraries that the views were written with.
view-libs = $(foreach family,AO INVBUF OA SEQ SIMPLE,$(foreach vt,LVT RVT SLVT,$(filter-out %_250407.lib.gz,\
	$(wildcard $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_$(1)_nldm_2*.lib*)))) \
	$(foreach macro,$(CHECK_MACROS),$(CHECK_PLATFORM)/lib/NLDM/$(macro).lib)
VIEW_CORNERS := ss tt ff
upper-case = $(shell echo $(1) | tr a-z A-Z)
VIEW_MODES := func shift
view-readback = mkdir -p $(CHECKS_BUILD)/views/$(1)_$(2) && VIEWS_LIBS="$(call view-libs,$(call upper-case,$(2)))" \
	VIEWS_NETLIST=$(VIEW_DIR)/rru.v VIEWS_SPEF=$(VIEW_DIR)/rru_$(2).spef VIEWS_SDC=$(VIEW_DIR)/rru_$(1)_$(2).sdc \
	VIEWS_OUT=$(CHECKS_BUILD)/views/$(1)_$(2) \
	$(call layout_run,scripts/views_timing.tcl,$(CHECKS_BUILD)/views/$(1)_$(2)/session.log) \
	|| echo "the $(1) $(2) timer session stopped, see $(CHECKS_BUILD)/views/$(1)_$(2)/session.log";
views-check = $(CHECK_PYTHON) scripts/check_views.py $(1) | tee -a $(CHECKS_BUILD)/views.log || status=1;

check-views:
	@test -n "$(strip $(call layout_run,x,y))" || { echo "FAIL  layout_run is not defined"; exit 1; }
	rm -rf $(CHECKS_BUILD)/views $(CHECKS_BUILD)/views.log && mkdir -p $(CHECKS_BUILD)/views
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view-readback,$(mode),$(corner))))
	@set -o pipefail; status=0; \
	$(call views-check,lef --lef $(VIEW_DIR)/rru.lef --tech-lef $(firstword $(CHECK_LEFS)) --def $(FINAL_DEF)) \
	$(foreach corner,$(VIEW_CORNERS),$(call views-check,liberty --liberty $(VIEW_DIR)/rru_$(corner).lib \
	  --arrivals $(VIEW_WORK)/model_references_$(call upper-case,$(corner)).csv \
	  --layout-slack $(VIEW_WORK)/ports_func_$(call upper-case,$(corner)).csv \
	  --driver-lib $(call view-libs,$(call upper-case,$(corner))) --sdc $(VIEW_DIR)/rru_func_$(corner).sdc \
	  --def $(FINAL_DEF) \
	  --limits $(CHECK_LIMITS) --config $(CONFIG))) \
	$(call views-check,sdc --sdc $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  $(VIEW_DIR)/rru_$(mode)_$(corner).sdc)) --limits $(CHECK_LIMITS)) \
	$(call views-check,timing --work $(VIEW_WORK) --readback $(foreach mode,$(VIEW_MODES),\
	  $(foreach corner,$(VIEW_CORNERS),$(CHECKS_BUILD)/views/$(mode)_$(corner)))) \
	$(call views-check,files --def $(FINAL_DEF) --netlist $(VIEW_DIR)/rru.v --lef $(VIEW_DIR)/rru.lef \
	  --gds $(VIEW_DIR)/rru.gds --spef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/rru_$(corner).spef)) \
	exit $$status

# the IR analysis's feed points follow the M7 straps of the final layout
power-sources:
	$(CHECK_PYTHON) scripts/power_sources.py --def $(FINAL_DEF) --config $(POWER_CONFIG) --write

check-power-sources:
	$(CHECK_RUN) $(CHECK_PYTHON) scripts/power_sources.py --def $(FINAL_DEF) --config $(POWER_CONFIG) --check \
	  | tee $(CHECKS_BUILD)/power_sources.log

check-hold-share:
	$(CHECK_RUN) $(CHECK_PYTHON) scripts/hold_share.py --def $(FINAL_DEF) --lef $(CHECK_LEFS) \
	  --prefix $(HOLD_BUFFER_PREFIX) | tee $(CHECKS_BUILD)/hold_share.log

check-slvt-share:
	$(CHECK_RUN) $(CHECK_PYTHON) scripts/slvt_share.py --def $(FINAL_DEF) --lef $(CHECK_LEFS) \
	  | tee $(CHECKS_BUILD)/slvt_share.log

check-scan-shift:
	$(CHECK_RUN) $(CHECK_PYTHON) scripts/scan_shift.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) \
	  --platform-dir $(CHECK_PLATFORM) --models $(NETLIST_MODELS) --sim-cmd '$(SIM_CMD)' \
	  --out $(CHECKS_BUILD)/scan_shift --seed $(CHECK_SEED) | tee $(CHECKS_BUILD)/scan_shift.log

check-xprop:
	$(CHECK_RUN) $(CHECK_PYTHON) scripts/xprop.py --design $(CHECK_DESIGN) --models $(RTL_MODELS) \
	  --harness scripts/xprop_tb.sv --sim-cmd '$(SIM_CMD)' --out $(CHECKS_BUILD)/xprop_rtl \
	  --seed $(CHECK_SEED) --planes $(PLANES) | tee $(CHECKS_BUILD)/xprop_rtl.log

check-xprop-netlist:
	$(CHECK_RUN) $(CHECK_PYTHON) scripts/xprop.py --netlist $(FINAL_NETLIST) --platform-dir $(CHECK_PLATFORM) \
	  --models $(NETLIST_MODELS) --harness scripts/xprop_tb.sv --sim-cmd '$(SIM_CMD)' \
	  --out $(CHECKS_BUILD)/xprop_netlist --seed $(CHECK_SEED) --planes $(PLANES) | tee $(CHECKS_BUILD)/xprop_netlist.log

# the testbench with a monitor bound into the reorder manager and the egress, which the sign-off
# bench may not be, since it must run on netlists too
check-release-latency:
	$(CHECK_RUN) $(CHECK_PYTHON) scripts/release_latency.py --files $(CHECK_FILE_LIST) --monitor $(RELEASE_MONITOR) \
	  --sim-cmd '$(SIM_CMD)' --period-ns $(TB_PERIOD_NS) --out $(CHECKS_BUILD)/release_latency --seed $(CHECK_SEED) \
	  | tee $(CHECKS_BUILD)/release_latency.log

# every check is run on small inputs that it must pass and bad ones that it must fail
check-selftest:
	$(CHECK_RUN) SIM_CMD='$(SIM_CMD)' LAYOUT_RUN='$(call layout_run,{script},{log})' CHECK_PLATFORM='$(CHECK_PLATFORM)' \
	  $(CHECK_PYTHON) -m pytest -q -p no:cacheprovider tests/cases/checks --basetemp=$(CHECKS_BUILD)/selftest \
	  | tee $(CHECKS_BUILD)/selftest.log
