# equivalence of the flow's last netlist with the RTL
comma := ,
EQUIV_DIR := build/equiv
EQUIV_NETLIST ?= $(FINAL_NETLIST)
EQUIV_THREADS ?= 8
equiv_macros = fakeram7_256x256 fakeram7_256x32 fakeregfile_32x46
equiv_libs = $(foreach vt,LVT RVT SLVT,$(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*))) \
	$(foreach macro,$(equiv_macros),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

.PHONY: equiv

equiv: $(EQUIV_NETLIST) $(flow_netlist)
	$(call equiv_prove,$(EQUIV_DIR),$(EQUIV_NETLIST),$(RTL_SOURCES),$(dir $(flow_netlist))stages)

# $(call equiv_prove,DIR,NETLIST,RTL,HINTS), with the synthesis stages of the RTL as hints
#
# The checker refuses inputs in its own folder and paths through links, so it runs in the real
# build folder with its inputs one folder below. The reference and the netlist lose the scan outputs.
#
# An x of the reference (a read past the end of an array, x in the findings) may take any value,
# because synthesis picks its own there and under golden_x free no relation between the registers
# is found. A proof takes about half a minute, but a real difference can end only at the budget
# (exit 2), so the budget keeps a failing run inside the CI time.
define equiv_prove
rm -rf $(1) && mkdir -p $(1)/in
$(SYNTHESIS) ref --top rru $(foreach lib,$(equiv_libs),--lib $(lib)) \
  $(foreach macro,$(equiv_macros),--blackbox $(macro)) --ignore-assertions --threads $(EQUIV_THREADS) \
  --remove-port scan_out -o $(1)/in/ref.v --findings $(1)/in/findings.txt $(3) \
  > $(1)/ref.log 2>&1 || (tail -20 $(1)/ref.log; exit 1)
python3 flow/strip_scan_out.py $(2) $(1)/in/net.v
cp -r $(4) $(1)/in/stages
{ echo "input_paths:"; echo "  - ['in/ref.v', 'in/ref.v.boxes']"; echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: rru"; echo "verilog_design2_top: rru"; \
  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(equiv_libs),'$(lib)'))]"; \
  echo "mode: replace"; echo "golden_x: dont_care"; echo "coarse_cells: true"; \
  echo "clock: [core_clk, fab_clk, mgmt_clk]"; echo "control_rule: off"; echo "constants: {scan_en: 0}"; \
  echo "reset: {core_rst_n: 0, fab_rst_n: 0, mgmt_rst_n: 0}"; echo "reset_cycles: 8"; \
  echo "hints: ['in/stages']"; echo "budget_wall_s: 480"; echo "threads: $(EQUIV_THREADS)"; \
  echo "report_json: report.json"; echo "log_file: eqcheck.log"; } > $(1)/job.yaml
cd $$(realpath $(1)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
  tail -5 run.log; echo "equivalence exit $$status"; exit $$status
endef
