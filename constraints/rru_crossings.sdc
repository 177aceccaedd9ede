# clock domain crossings
# the three clocks are asynchronous. a crossing ends at the data pin of a synchronizer's
# first stage, or carries data that is held still until a synchronized Gray pointer or
# handshake lets it be read. each is bounded by the shorter of the two periods, which keeps
# Gray pointer bits within a cycle of each other and held data ahead of its qualifier, and
# has no hold check. scan inputs of the same flops stay fully timed.
set synchronizers [get_pins -hierarchical *.stage1*/D]
set fifo_reads [get_pins -hierarchical {*u_fifo.read_cell*/D *u_fifo.scan_found*/D}]
set register_reads [get_pins -hierarchical *u_cfg_port.cfg_rdata*/D]
set register_holds [get_cells -hierarchical *u_cfg_port.access_*]
set core_period [get_property [get_clocks core_clk] period]
set fab_to_core [expr {min([get_property [get_clocks fab_clk] period], $core_period)}]
set mgmt_to_core [expr {min([get_property [get_clocks mgmt_clk] period], $core_period)}]

# fabric into core: write pointers and the stamp count, and FIFO entries behind the write pointers into
# read_cell and the stale scan
set_max_delay $fab_to_core -ignore_clock_latency -from [get_clocks fab_clk] -to [concat $synchronizers $fifo_reads]
set_false_path -hold -from [get_clocks fab_clk] -to [concat $synchronizers $fifo_reads]

# core into fabric and management: read pointers, ready, acknowledge, and read data into cfg_rdata
set_max_delay $fab_to_core -ignore_clock_latency -from [get_clocks core_clk] -to [concat $synchronizers $register_reads]
set_false_path -hold -from [get_clocks core_clk] -to [concat $synchronizers $register_reads]

# management into core: the request
set_max_delay $mgmt_to_core -ignore_clock_latency -from [get_clocks mgmt_clk] -to $synchronizers
set_false_path -hold -from [get_clocks mgmt_clk] -to $synchronizers

# management into core: the access held still behind the request
set_max_delay $mgmt_to_core -ignore_clock_latency -from $register_holds -to [get_clocks core_clk]
set_false_path -hold -from $register_holds -to [get_clocks core_clk]
