FLOW_BUILD ?= build/flow
RTL_SOURCES ?= rtl/rru_pkg.sv $(filter-out rtl/rru_pkg.sv,$(sort $(wildcard rtl/*.sv)))

flow_netlist = $(FLOW_BUILD)/synth/rru.v
PLACED_DEF = $(FLOW_BUILD)/placed.def
flow_results = $(FLOW_BUILD)/results/asap7/rru/base
flow_stamps = $(FLOW_BUILD)/stamps
flow_platform = $(FLOW_HOME)/platforms/asap7
flow_dont_use = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
  OPENROAD_EXE=$(LAYOUT) NUM_CORES=8 SYNTH_NETLIST_FILES=$(CURDIR)/$(flow_netlist) \
  DONT_USE_CELLS='$(flow_dont_use)'

.PHONY: synth floorplan place FORCE

synth: $(flow_netlist)
floorplan: $(flow_results)/2_floorplan.odb
place: $(PLACED_DEF) $(FLOW_BUILD)/placed.png $(FLOW_BUILD)/placed_timing.txt

# a stage reruns only when the content of its inputs changes: its stamp holds their
# checksums and the settings of flow/config.mk up to the next stage's heading, and is
# rewritten only when that text differs
settings = sed '/^\# $(next_stage)$$/,$$d' flow/config.mk; echo '$(orfs)'
$(flow_stamps)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(settings); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
$(flow_stamps)/synth.sum: settings = echo '$(call synthesize,$(dir $(flow_netlist)),constraints/rru_func.sdc,$(RTL_SOURCES))'
$(flow_stamps)/synth.sum: $(RTL_SOURCES) $(wildcard constraints/*.sdc) tools/synth.tcl
$(flow_netlist): $(flow_stamps)/synth.sum
	mkdir -p $(@D)
	$(call synthesize,$(@D),constraints/rru_func.sdc,$(RTL_SOURCES))

# floorplan
$(flow_stamps)/1_synth.sum: next_stage = floorplan
$(flow_stamps)/1_synth.sum: $(flow_netlist) $(wildcard constraints/*.sdc)
$(flow_results)/1_synth.odb: $(flow_stamps)/1_synth.sum
	$(orfs) do-yosys do-1_synth

$(flow_stamps)/2_1_floorplan.sum: next_stage = placement
$(flow_stamps)/2_1_floorplan.sum: $(flow_results)/1_synth.odb flow/outline.tcl flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl
$(flow_results)/2_1_floorplan.odb: $(flow_stamps)/2_1_floorplan.sum
	$(orfs) do-2_1_floorplan

$(flow_stamps)/2_2_floorplan_macro.sum: next_stage = placement
$(flow_stamps)/2_2_floorplan_macro.sum: $(flow_results)/2_1_floorplan.odb flow/macros.tcl
$(flow_results)/2_2_floorplan_macro.odb: $(flow_stamps)/2_2_floorplan_macro.sum
	$(orfs) do-2_2_floorplan_macro

$(flow_stamps)/2_3_floorplan_tapcell.sum: next_stage = placement
$(flow_stamps)/2_3_floorplan_tapcell.sum: $(flow_results)/2_2_floorplan_macro.odb
$(flow_results)/2_3_floorplan_tapcell.odb: $(flow_stamps)/2_3_floorplan_tapcell.sum
	$(orfs) do-2_3_floorplan_tapcell

$(flow_stamps)/2_4_floorplan_pdn.sum: next_stage = placement
$(flow_stamps)/2_4_floorplan_pdn.sum: $(flow_results)/2_3_floorplan_tapcell.odb flow/pdn.tcl
$(flow_results)/2_floorplan.odb: $(flow_stamps)/2_4_floorplan_pdn.sum
	$(orfs) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# placement
$(flow_stamps)/3_global.sum: next_stage = clock tree
$(flow_stamps)/3_global.sum: $(flow_results)/2_floorplan.odb flow/scan_stitch.tcl
$(flow_results)/3_3_place_gp.odb: $(flow_stamps)/3_global.sum
	$(orfs) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(flow_stamps)/3_detail.sum: next_stage = clock tree
$(flow_stamps)/3_detail.sum: $(flow_results)/3_3_place_gp.odb
$(flow_results)/3_place.odb: $(flow_stamps)/3_detail.sum
	$(orfs) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# placed views: DEF for the early sign-off, a picture and the timing at the slow corner
$(FLOW_BUILD)/placed.def: $(flow_results)/3_place.odb flow/write_def.tcl
	DATABASE=$< DEF=$@ $(call layout_run,flow/write_def.tcl,$(FLOW_BUILD)/placed_def.log)

$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/placed.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ PLATFORM_DIR=$(flow_platform) \
	  openroad -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/placed_picture.log 2>&1

$(FLOW_BUILD)/placed_timing.txt: $(flow_results)/3_place.odb flow/report.tcl $(wildcard constraints/*.sdc)
	DATABASE=$< REPORT=$@ CONGESTION=$(FLOW_BUILD)/placed_congestion.rpt SDC=constraints/rru_func.sdc \
	  PLATFORM_DIR=$(flow_platform) \
	  $(call layout_run,flow/report.tcl,$(FLOW_BUILD)/placed_timing.log)
