FLOW_BUILD ?= build/flow
RTL_SOURCES ?= rtl/rru_pkg.sv $(filter-out rtl/rru_pkg.sv,$(sort $(wildcard rtl/*.sv)))

flow_netlist = $(FLOW_BUILD)/synth/rru.v
flow_results = $(FLOW_BUILD)/results/asap7/rru/base
flow_logs = $(FLOW_BUILD)/logs/asap7/rru/base
flow_reports = $(FLOW_BUILD)/reports/asap7/rru/base
PLACED_DEF = $(FLOW_BUILD)/placed.def
FINAL_DEF = $(flow_results)/6_final.def
FINAL_NETLIST = $(flow_results)/6_final.v
FINAL_SPEF = $(flow_results)/6_final.spef
FINAL_GDS = $(flow_results)/6_final.gds
SCAN_CHAINS = $(flow_results)/scan_chains.csv
SKEW_SCHEDULE = $(flow_results)/skew_schedule.csv
flow_stamps = $(FLOW_BUILD)/stamps
# threads of each session of the layout tool, in the flow and in its own scripts
export LAYOUT_THREADS ?= 8
flow_platform = $(FLOW_HOME)/platforms/asap7
flow_dont_use = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
  OPENROAD_EXE=$(LAYOUT) NUM_CORES=$(LAYOUT_THREADS) SYNTH_NETLIST_FILES=$(CURDIR)/$(flow_netlist) \
  DONT_USE_CELLS='$(flow_dont_use)' $(LAYOUT_FLOW_ARGS)

.PHONY: synth floorplan place cts grt route final offset-picture views paths paths-grt eco eco-round flow-ci FORCE

synth: $(flow_netlist)
floorplan: $(flow_results)/2_floorplan.odb
place: $(PLACED_DEF) $(FLOW_BUILD)/placed.png $(FLOW_BUILD)/placed_timing.txt
cts: $(flow_results)/4_cts.odb $(FLOW_BUILD)/cts_figures.txt
grt: $(flow_results)/5_1_grt.odb
route: $(flow_results)/5_route.odb
final: $(FINAL_DEF) $(FINAL_GDS) $(FLOW_BUILD)/final.png $(FLOW_BUILD)/final_figures.txt
offset-picture: $(FLOW_BUILD)/offsets.png
# The hand-off views: the abstract, the netlist and GDS, and for each corner a timing model, the
# parasitics and the constraints of both modes. The PDK has one set of extraction rules, so the
# parasitics files of the three corners are copies of one extraction.
view_dir = $(FLOW_BUILD)/views
view_work = $(FLOW_BUILD)/view_work
view_corners = ss tt ff
view_modes = func shift
view_files = $(addprefix $(1)/,rru.lef rru.v rru.gds $(foreach corner,$(view_corners),rru_$(corner).lib \
  rru_$(corner).spef $(foreach mode,$(view_modes),rru_$(mode)_$(corner).sdc)))
views: $(call view_files,$(view_dir))

# a stage reruns only when the content of its inputs changes: its stamp holds their
# checksums and the settings of flow/config.mk up to the next stage's heading, and is
# rewritten only when that text differs
# paths in a stamp are relative to the checkout and the build folder, so that a copied
# build folder reruns nothing
stamp_paths = sed 's|$(CURDIR)/||g; s|$(FLOW_BUILD)\([/ ]\)|$$(FLOW_BUILD)\1|g'
settings = sed '/^\# $(next_stage)$$/,$$d' flow/config.mk; echo "$(orfs)" | $(stamp_paths)
$(flow_stamps)/%.sum: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) | $(stamp_paths); $(settings); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# synthesis
$(flow_stamps)/synth.sum: settings = echo '$(call synthesize,$(dir $(flow_netlist)),constraints/rru_func.sdc,$(RTL_SOURCES))' | $(stamp_paths)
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
$(flow_stamps)/3_global.sum: $(flow_results)/2_floorplan.odb flow/global_place.tcl flow/place_sync.tcl flow/scan_stitch.tcl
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

# clock tree, with the timing repair behind it
$(flow_stamps)/4_cts.sum: next_stage = routing
$(flow_stamps)/4_cts.sum: $(flow_results)/3_place.odb flow/cts_prepare.tcl flow/cts.tcl $(wildcard constraints/*.sdc)
$(flow_results)/4_cts.odb: $(flow_stamps)/4_cts.sum
	$(orfs) do-4_1_cts do-4_cts

$(FLOW_BUILD)/cts_figures.txt: $(flow_results)/4_cts.odb flow/report.tcl flow/figures.tcl
	DATABASE=$< REPORT=$@ SDC=constraints/rru_func.sdc STAGE=cts PLATFORM_DIR=$(flow_platform) \
	  $(call layout_run,flow/report.tcl,$(FLOW_BUILD)/cts_figures.log)

# global route, with its repair and figures
$(flow_stamps)/5_1_grt.sum: next_stage = finishing
$(flow_stamps)/5_1_grt.sum: $(flow_results)/4_cts.odb flow/route_prepare.tcl flow/grt_report.tcl flow/figures.tcl
$(flow_results)/5_1_grt.odb: $(flow_stamps)/5_1_grt.sum
	$(orfs) do-5_1_grt

# Detailed routing starts only from a global route without overflow and with setup nearly met.
# Routed and extracted setup came out up to 65 ps better than on global routes, so the reach is a
# tenth of the period.
$(FLOW_BUILD)/route_gate.txt: $(flow_results)/5_1_grt.odb flow/gate.py
	python3 flow/gate.py route --figures $(flow_reports)/5_1_grt_figures.txt --grt-log $(flow_logs)/5_1_grt.log \
	  --setup-reach -68 > $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	mv $@.new $@

$(flow_stamps)/5_route.sum: next_stage = finishing
$(flow_stamps)/5_route.sum: $(flow_results)/5_1_grt.odb $(FLOW_BUILD)/route_gate.txt
$(flow_results)/5_route.odb: $(flow_stamps)/5_route.sum
	$(orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# final database, DEF, netlist and parasitics, then the GDS and a picture
$(flow_stamps)/6_final.sum: next_stage = views
$(flow_stamps)/6_final.sum: $(flow_results)/5_route.odb
$(FINAL_DEF): $(flow_stamps)/6_final.sum
	$(orfs) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(FINAL_NETLIST) $(FINAL_SPEF): $(FINAL_DEF) ;

# The GDS is streamed from the final DEF whenever the database's content changes, so that it
# follows the last fill and every ECO round, which rewrite the database in place.
$(flow_stamps)/6_gds.sum: next_stage = views
$(flow_stamps)/6_gds.sum: $(FINAL_DEF) $(flow_results)/6_final.odb
$(FINAL_GDS): $(flow_stamps)/6_gds.sum
	$(orfs) do-gds

$(FLOW_BUILD)/final.png: $(FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ PLATFORM_DIR=$(flow_platform) \
	  openroad -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/final_picture.log 2>&1

# the routed layout with the registers of the clock schedule and of the reorder arbitration marked
RELEASE_MARK = u_reorder.release_gap* u_reorder.jump_turn* u_reorder.tie_turn* u_reorder.report_older* u_reorder.store_shut* u_reorder.write_first*
.PHONY: release-picture
release-picture: $(FLOW_BUILD)/release.png
$(FLOW_BUILD)/release.png: $(FINAL_DEF) $(SKEW_SCHEDULE) flow/release_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< SCHEDULE=$(SKEW_SCHEDULE) MARK='$(RELEASE_MARK)' IMAGE=$@ PLATFORM_DIR=$(flow_platform) \
	  openroad -no_splash -exit flow/release_picture.tcl > $(FLOW_BUILD)/release_picture.log 2>&1

# the layout with every register of the clock schedule marked
$(FLOW_BUILD)/offsets.png: $(FINAL_DEF) $(SKEW_SCHEDULE) flow/offset_picture.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< SCHEDULE=$(SKEW_SCHEDULE) IMAGE=$@ PLATFORM_DIR=$(flow_platform) \
	  openroad -no_splash -exit flow/offset_picture.tcl > $(FLOW_BUILD)/offsets_picture.log 2>&1

$(FLOW_BUILD)/final_figures.txt: $(FINAL_DEF) flow/report.tcl flow/figures.tcl $(wildcard constraints/*.sdc)
	DATABASE=$(flow_results)/6_final.odb SPEF=$(FINAL_SPEF) REPORT=$@ SDC=constraints/rru_func.sdc STAGE=final \
	  PLATFORM_DIR=$(flow_platform) $(call layout_run,flow/report.tcl,$(FLOW_BUILD)/final_figures.log)

# Hand-off views of a final database, each session writing to a new file that replaces the view
# only when the session ends well. The release database and the ECO's each get a set:
# $(call view_rules,VIEW_DIR,WORK_DIR,STAMP,DATABASE,DEF,NETLIST,SPEF,GDS)
view_session = mkdir -p $(1) $(2) && DATABASE=$(3) SPEF=$(4) VIEW_WORK=$(2) PLATFORM_DIR=$(flow_platform)
upper_case = $(shell echo $(1) | tr a-z A-Z)

define view_rules
$(3): private settings = :
$(3): $(5) $(4) $(7) flow/views.tcl flow/abstract.tcl \
  constraints/rru_common.sdc constraints/rru_crossings.sdc constraints/rru_func.sdc constraints/rru_shift.sdc

$(1)/rru.lef: $(3)
	$(call view_session,$(1),$(2),$(4),$(7)) VIEW_LEF=$$@.new $(call layout_run,flow/abstract.tcl,$(2)/abstract.log)
	mv $$@.new $$@

# timing model, one session a corner
$(1)/rru_%.lib: $(3)
	$(call view_session,$(1),$(2),$(4),$(7)) VIEW_MODE=func VIEW_CORNER=$$(call upper_case,$$*) VIEW_LIB=$$@.new \
	  $(call layout_run,flow/views.tcl,$(2)/model_$$*.log)
	mv $$@.new $$@

# constraints of a mode at a corner, named rru_MODE_CORNER.sdc
$(1)/rru_%.sdc: $(3)
	$(call view_session,$(1),$(2),$(4),$(7)) VIEW_MODE=$$(word 1,$$(subst _, ,$$*)) \
	  VIEW_CORNER=$$(call upper_case,$$(word 2,$$(subst _, ,$$*))) \
	  VIEW_SDC=$$@.new $(call layout_run,flow/views.tcl,$(2)/sdc_$$*.log)
	mv $$@.new $$@

$(1)/rru.v: $(6)
	mkdir -p $$(@D) && cp $$< $$@

$(1)/rru_%.spef: $(5)
	mkdir -p $$(@D) && cp $(7) $$@

$(1)/rru.gds: $(8)
	mkdir -p $$(@D) && cp $$< $$@
endef

$(eval $(call view_rules,$(view_dir),$(view_work),$(flow_stamps)/views.sum,$(flow_results)/6_final.odb,$(FINAL_DEF),\
  $(FINAL_NETLIST),$(FINAL_SPEF),$(FINAL_GDS)))

# The 1.475 GHz bin's hand-off: the same views with the func constraints at 678 ps, each written by a
# session of its own beside a copy of the work folder.
view_dir_1g475 = $(FLOW_BUILD)/views_1g475
view_work_1g475 = $(FLOW_BUILD)/view_work_1g475
.PHONY: views-1g475
views-1g475: views constraints/bins/rru_func_1g475.sdc
	rm -rf $(view_dir_1g475) $(view_work_1g475) && cp -r $(view_dir) $(view_dir_1g475) && cp -r $(view_work) $(view_work_1g475)
	for corner in ss tt ff; do \
	  $(call view_session,$(view_dir_1g475),$(view_work_1g475),$(flow_results)/6_final.odb,$(FINAL_SPEF)) \
	    VIEW_MODE=func VIEW_CORNER=$$(echo $$corner | tr a-z A-Z) VIEW_MODE_SDC=constraints/bins/rru_func_1g475.sdc \
	    VIEW_SDC=$(view_dir_1g475)/rru_func_$$corner.sdc $(call layout_run,flow/views.tcl,$(view_work_1g475)/sdc_func_$$corner.log) \
	    || exit 1; \
	done

# the sign-off run's parasitics, where its report names the final DEF as it is now
SIGNOFF_OUT ?= build/signoff/rru-1g55
signoff_parasitics = $(shell test -f $(SIGNOFF_OUT)/parasitics/SS.spef -a -f $(SIGNOFF_OUT)/parasitics/FF.spef \
  && grep -q "$$(sha256sum < $(FINAL_DEF) | cut -c1-64)" $(SIGNOFF_OUT)/report.json && echo $(SIGNOFF_OUT)/parasitics)

# the three loops, the worst core_clk paths and both sides of every macro clock pin, on the
# flow's parasitics and on the sign-off run's
paths_session = DATABASE=$(flow_results)/6_final.odb SDC=constraints/rru_func.sdc PLATFORM_DIR=$(flow_platform)
paths: $(FINAL_DEF) flow/report_paths.tcl
	$(paths_session) SPEF=$(FINAL_SPEF) REPORT=$(FLOW_BUILD)/paths_flow.txt \
	  $(call layout_run,flow/report_paths.tcl,$(FLOW_BUILD)/paths_flow.log)
	$(if $(signoff_parasitics),$(paths_session) SPEF_DIR=$(signoff_parasitics) REPORT=$(FLOW_BUILD)/paths_signoff.txt \
	  $(call layout_run,flow/report_paths.tcl,$(FLOW_BUILD)/paths_signoff.log), \
	  echo "paths: $(SIGNOFF_OUT) holds no sign-off parasitics of this database"; exit 1)

# the same report on the global-routed database and its global routes, to price a grid before
# detailed routing
paths-grt: $(flow_results)/5_1_grt.odb flow/report_paths.tcl
	DATABASE=$< SDC=constraints/rru_func.sdc PLATFORM_DIR=$(flow_platform) REPORT=$(FLOW_BUILD)/paths_grt.txt \
	  $(call layout_run,flow/report_paths.tcl,$(FLOW_BUILD)/paths_grt.log)

# Setup endpoints within ENDPOINT_BOUND ps at the slow corner alone, counted by class, and the
# synchronizers' first stages. They read the final database and its extraction, or another routed
# database with a sign-off run's SS.spef (ENDPOINT_DATABASE, ENDPOINT_SPEF).
ENDPOINT_DATABASE ?= $(flow_results)/6_final.odb
ENDPOINT_SPEF ?= $(FINAL_SPEF)
ENDPOINT_BOUND ?= 10
ENDPOINT_OUT ?= $(FLOW_BUILD)/endpoints
endpoint_session = DATABASE=$(ENDPOINT_DATABASE) SPEF=$(ENDPOINT_SPEF) SDC=constraints/rru_func.sdc PLATFORM_DIR=$(flow_platform)

.PHONY: endpoints sync-report
endpoints: flow/grade_start.tcl flow/endpoint_classes.py
	mkdir -p $(ENDPOINT_OUT)
	$(endpoint_session) SLACK_BOUND=$(ENDPOINT_BOUND) REPORT=$(ENDPOINT_OUT)/endpoints.tsv \
	  $(call layout_run,flow/grade_start.tcl,$(ENDPOINT_OUT)/endpoints.log)
	python3 flow/endpoint_classes.py $(ENDPOINT_OUT)/endpoints.tsv | tee $(ENDPOINT_OUT)/classes.txt

sync-report: flow/report_sync.tcl
	mkdir -p $(ENDPOINT_OUT)
	$(endpoint_session) REPORT=$(ENDPOINT_OUT)/synchronizers.tsv \
	  $(call layout_run,flow/report_sync.tcl,$(ENDPOINT_OUT)/synchronizers.log)
	column -t -s "$$(printf '\t')" $(ENDPOINT_OUT)/synchronizers.tsv

# One ECO round on the final database with the flow's parasitics, then the final views again. The
# round rewrites the database in place, so its stamp holds the sha256 of the DEF that it wrote: the
# round runs again only on a new final database, and never rewrites a DEF that a sign-off has read.
# On the power grid run, sign-off's own extraction put hold at FF up to 6.3 ps below the flow's at
# endpoints under 20 ps, and flat timing at the chip takes up to 5 ps more, so the round aims at 12.
ECO_HOLD_MARGIN = 12
ECO_SETUP_MARGIN = 10
eco_stamp = $(flow_stamps)/eco.sum
flow_setting = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)
# the views follow in a make of their own, which sees the database that the round rewrote
eco: eco-round
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) final views

eco-round: $(FINAL_DEF) flow/eco.tcl $(LAYOUT_ECO_REPAIR)
	@if [ -f $(eco_stamp) ] && sha256sum --quiet -c $(eco_stamp) 2>/dev/null; then \
	  echo "eco-round: $(FINAL_DEF) is the round's own output"; \
	else \
	  PLATFORM_DIR=$(flow_platform) RESULTS_DIR=$(flow_results) REPORTS_DIR=$(flow_reports) SDC=constraints/rru_func.sdc \
	  SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN) ECO_REPAIR_SCRIPT=$(LAYOUT_ECO_REPAIR) \
	  $(foreach name,SLEW_MARGIN CAP_MARGIN,$(name)=$(call flow_setting,$(name))) DONT_USE_CELLS='$(flow_dont_use)' \
	  FILL_CELLS='$(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))' \
	  $(call layout_run,flow/eco.tcl,$(FLOW_BUILD)/eco.log) && \
	  sha256sum $(FINAL_DEF) $(flow_results)/6_final.odb $(flow_results)/6_final.v $(flow_results)/6_final.spef > $(eco_stamp); \
	fi

# the landing check: the flow at full size through detailed routing and the ECO round, judged by
# its own reports
flow-ci: flow/gate.py
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco
	python3 flow/gate.py ci --figures $(FLOW_BUILD)/final_figures.txt --sdc-log $(FLOW_BUILD)/final_figures.log \
	  --drc $(flow_reports)/5_route_drc.rpt $(flow_reports)/eco_drc.rpt

