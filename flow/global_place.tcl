set hooks [file dirname [info script]]
source $hooks/place_sync.tcl
source $hooks/scan_stitch.tcl
