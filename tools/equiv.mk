# equivalence of the flow's last netlist with the RTL
comma := ,
EQUIV_DIR := build/equiv
EQUIV_NETLIST ?= $(FINAL_NETLIST)
equiv_macros = fakeram7_256x256 fakeram7_256x32 fakeregfile_32x46
equiv_libs = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
	$(foreach macro,$(equiv_macros),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

.PHONY: equiv

# the checker refuses inputs in its own folder and paths through links, so it runs in the
# real build folder with its inputs one folder below
equiv: $(EQUIV_NETLIST) $(flow_netlist)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in

# reference and netlist without the scan outputs
	$(SYNTHESIS) ref --top rru $(foreach lib,$(equiv_libs),--lib $(lib)) \
	  $(foreach macro,$(equiv_macros),--blackbox $(macro)) --ignore-assertions --threads 8 \
	  --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL_SOURCES) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	python3 flow/strip_scan_out.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(dir $(flow_netlist))stages $(EQUIV_DIR)/in/stages

# job
# an x of the reference (a read past the end of an array, x in the findings) may take any value,
# because synthesis picks its own there and under golden_x free no relation between the registers is found
# a proof takes about half a minute, but a real difference can end only at the budget (exit 2),
# so the budget keeps a failing run inside the CI time
	{ echo "input_paths:"; echo "  - ['in/ref.v', 'in/ref.v.boxes']"; echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: rru"; echo "verilog_design2_top: rru"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(equiv_libs),'$(lib)'))]"; \
	  echo "mode: replace"; echo "golden_x: dont_care"; echo "coarse_cells: true"; \
	  echo "clock: [core_clk, fab_clk, mgmt_clk]"; echo "control_rule: off"; echo "constants: {scan_en: 0}"; \
	  echo "reset: {core_rst_n: 0, fab_rst_n: 0, mgmt_rst_n: 0}"; echo "reset_cycles: 8"; \
	  echo "hints: ['in/stages']"; echo "budget_wall_s: 480"; echo "threads: 8"; \
	  echo "report_json: report.json"; echo "log_file: eqcheck.log"; } > $(EQUIV_DIR)/job.yaml

# proof
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -5 run.log; echo "equivalence exit $$status"; exit $$status
