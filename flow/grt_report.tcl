# figures of the global route, on its own parasitics
set ::env(STAGE) grt
set ::env(REPORT) $::env(REPORTS_DIR)/5_1_grt_figures.txt
source [file join [file dirname [info script]] figures.tcl]
