set_units -time ps -capacitance fF

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
create_clock -name mgmt_clk -period $mgmt_period [get_ports mgmt_clk]

set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks fab_clk]
set_clock_uncertainty -setup 100 [get_clocks mgmt_clk]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan_en is held by mode: low in func, high in shift
set_case_analysis $scan_enable [get_ports scan_en]

# boundary electrical
set reset_ports [get_ports {core_rst_n fab_rst_n mgmt_rst_n}]
set plane_inputs [get_ports {pl_valid* pl_cell*}]
set plane_outputs [get_ports pl_credit*]
set egress_inputs [get_ports eg_ready]
set egress_outputs [get_ports {eg_valid eg_data* eg_desc* eg_first eg_last}]
set register_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set register_outputs [get_ports {cfg_ack cfg_rdata*}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside(core_clk) [at_mean_arrival core_clk]
set outside(fab_clk) [at_mean_arrival fab_clk]
set outside(mgmt_clk) [at_mean_arrival mgmt_clk]

# plane ingress and credit return
set_input_delay {*}$outside(fab_clk) -max 400 $plane_inputs
set_input_delay {*}$outside(fab_clk) -min 0 $plane_inputs
set_output_delay {*}$outside(fab_clk) -max 400 $plane_outputs
set_output_delay {*}$outside(fab_clk) -min 0 $plane_outputs

# egress
set_input_delay {*}$outside(core_clk) -max 340 $egress_inputs
set_input_delay {*}$outside(core_clk) -min 0 $egress_inputs
set_output_delay {*}$outside(core_clk) -max 300 $egress_outputs
set_output_delay {*}$outside(core_clk) -min 0 $egress_outputs

# register port
set_input_delay {*}$outside(mgmt_clk) -max 2000 $register_inputs
set_input_delay {*}$outside(mgmt_clk) -min 0 $register_inputs
set_output_delay {*}$outside(mgmt_clk) -max 2000 $register_outputs
set_output_delay {*}$outside(mgmt_clk) -min 0 $register_outputs

# scan ports, one chain per clock domain, with the same share of the period in both modes
set scan_share 0.4
foreach {first last clock} {0 0 mgmt_clk 1 6 fab_clk 7 15 core_clk} {
  set scan_inputs {}
  set scan_outputs {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend scan_outputs [get_ports "scan_out\[$chain\]"]
  }
  set budget [expr {$scan_share * [get_property [get_clocks $clock] period]}]
  set_input_delay {*}$outside($clock) -max $budget $scan_inputs
  set_input_delay {*}$outside($clock) -min 0 $scan_inputs
  set_output_delay {*}$outside($clock) -max $budget $scan_outputs
  set_output_delay {*}$outside($clock) -min 0 $scan_outputs
}

# resets
# each reset input clears the first two stages of its synchronizers asynchronously and is
# released through them, so it has no hold check and is bounded by the shortest period
set reset_bound [expr {min($core_period, $fab_period, $mgmt_period)}]
set_max_delay $reset_bound -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

source constraints/rru_crossings.sdc

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only, so they carry twice the derate of the cells
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeregfile_32x46} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}
