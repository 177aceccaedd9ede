foreach name {CLOCK_CORNER CLOCK_LEFS CLOCK_LIBS CLOCK_DEF CLOCK_SDC CLOCK_SPEF CLOCK_SCHEDULE CLOCK_OUT} {
  if {![info exists env($name)] || $env($name) == ""} {
    puts "CLOCK ERROR $name is not set"
    exit 1
  }
}
set inputs [concat $env(CLOCK_LEFS) $env(CLOCK_LIBS) $env(CLOCK_DEF) $env(CLOCK_SDC) $env(CLOCK_SPEF) \
  $env(CLOCK_SCHEDULE)]
foreach path $inputs {
  if {![file exists $path]} {
    puts "CLOCK ERROR missing file $path"
    exit 1
  }
}

# design at this corner
foreach lef $env(CLOCK_LEFS) {
  read_lef $lef
}
foreach lib $env(CLOCK_LIBS) {
  read_liberty $lib
}
read_def $env(CLOCK_DEF)

# every figure below is in picoseconds, whichever library came first
set_cmd_units -time ps

# The constraints take their post-tree form, with propagated clocks. The parasitics come first,
# because the port delays count from a reference register that is chosen while they are read.
read_spef $env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $env(CLOCK_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max

file mkdir $env(CLOCK_OUT)
file delete $env(CLOCK_OUT)/summary.txt $env(CLOCK_OUT)/arrivals.csv $env(CLOCK_OUT)/slacks.csv
set summary [open $env(CLOCK_OUT)/summary.txt w]
puts $summary "corner $env(CLOCK_CORNER)"

# drivers without parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  set word [string trim $line]
  if {$word != "" && ![string match "Found *" $word]} {
    dict set unannotated [string map {\\ ""} $word] 1
  }
}

# register and macro clock pins, without the clock gates that pass the clock on
set sinks {}
foreach pin [get_pins -hierarchical * -filter "is_clock == 1"] {
  if {[get_property $pin direction] != "input"} {
    continue
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match "ICG*" $master]} {
    continue
  }
  lappend sinks $pin
}
puts $summary "sinks [llength $sinks]"

set arrivals [open $env(CLOCK_OUT)/arrivals.csv w]
puts $arrivals "pin,clock,master,early_ps,late_ps"
foreach pin $sinks {
  set name [get_full_name $pin]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  with_output_to_variable text { report_arrival $pin }
  set found 0
  foreach line [split $text "\n"] {
    if {[regexp {^\s*\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      puts $arrivals "$name,$clock,$master,$early,$late"
      set found 1
    }
  }
  if {!$found} {
    puts $summary "unclocked $name"
  }
}
close $arrivals

# wiring of the clock network: the driver of every net on the way to a sink
proc net_of {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net == "NULL"} {
    return ""
  }
  return $net
}

set checked [dict create]
foreach pin $sinks {
  set net [net_of $pin]
  while {$net != "" && ![dict exists $checked [get_full_name $net]]} {
    dict set checked [get_full_name $net] 1
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver == ""} {
      set port [get_ports -quiet -of_objects $net]
      if {$port != "" && [dict exists $unannotated [get_full_name $port]]} {
        puts $summary "unannotated [get_full_name $port]"
      }
      break
    }
    set driver [lindex $driver 0]
    if {[dict exists $unannotated [get_full_name $driver]]} {
      puts $summary "unannotated [get_full_name $driver]"
    }
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    set clock_inputs [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 1"]
    if {$clock_inputs != ""} {
      set inputs $clock_inputs
    }
    if {[llength $inputs] != 1} {
      break
    }
    set net [net_of [lindex $inputs 0]]
  }
}
puts $summary "clock_nets [dict size $checked]"

# slack on both sides of every scheduled pin
proc worst {pins property} {
  set worst INF
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack != "INF" && ($worst == "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

set schedule [open $env(CLOCK_SCHEDULE) r]
set slacks [open $env(CLOCK_OUT)/slacks.csv w]
puts $slacks "pin,setup_launch_ps,setup_capture_ps,hold_launch_ps,hold_capture_ps"
gets $schedule
while {[gets $schedule line] >= 0} {
  set name [string trim [lindex [split $line ","] 0]]
  if {$name == ""} {
    continue
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin == ""} {
    puts $summary "missing $name"
    continue
  }
  set cell [get_cells -of_objects $pin]
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  set inputs [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 0"]
  puts $slacks [join [list $name [worst $outputs slack_max] [worst $inputs slack_max] \
                        [worst $outputs slack_min] [worst $inputs slack_min]] ","]
}
close $schedule
close $slacks

# worst path on each side of every macro, the evidence for or against an offset
proc worst_path {check arguments} {
  set paths [find_timing_paths {*}$arguments -path_delay $check]
  if {![llength $paths]} {
    return [list INF ""]
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint]
}

set block [ord::get_db_block]
set macros [dict create]
foreach pin $sinks {
  set cell [get_cells -of_objects $pin]
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    dict lappend macros [get_full_name $cell] [get_property $pin lib_pin_name]
  }
}
set macro_paths [open $env(CLOCK_OUT)/macro_paths.csv w]
puts $macro_paths "macro,clock_pins,check,side,slack_ps,start,end"
dict for {name clock_pins} $macros {
  set cell [get_cells [string map {[ \\[ ] \\]} $name]]
  set inputs [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 0"]
  foreach check {max min} {
    set side_path(launch) [worst_path $check [list -from $cell]]
    set side_path(capture) [worst_path $check [list -to $inputs]]
    foreach side {launch capture} {
      lassign $side_path($side) slack start end
      set ends [list [expr {$start eq "" ? "" : [get_full_name $start]}] [expr {$end eq "" ? "" : [get_full_name $end]}]]
      puts $macro_paths [join [list $name [join $clock_pins " "] [expr {$check eq "max" ? "setup" : "hold"}] $side $slack \
        {*}$ends] ,]
    }
  }
}
close $macro_paths
puts $summary "macros [dict size $macros]"

puts $summary "done"
close $summary
puts "CLOCK DONE $env(CLOCK_CORNER)"
