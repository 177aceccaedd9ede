foreach name {VIEWS_LIBS VIEWS_NETLIST VIEWS_SPEF VIEWS_SDC VIEWS_OUT} {
  if {![info exists env($name)] || $env($name) == ""} {
    puts "VIEWS ERROR $name is not set"
    exit 1
  }
}
foreach path [concat $env(VIEWS_LIBS) $env(VIEWS_NETLIST) $env(VIEWS_SPEF) $env(VIEWS_SDC)] {
  if {![file exists $path]} {
    puts "VIEWS ERROR missing file $path"
    exit 1
  }
}

# the hand-off netlist, parasitics and constraints, without the layout
foreach lib $env(VIEWS_LIBS) {
  read_liberty $lib
}
read_verilog $env(VIEWS_NETLIST)
link_design rru
read_spef $env(VIEWS_SPEF)
set_cmd_units -time ps

# every message of the timer between the two marks belongs to the constraints
puts "VIEWS SDC BEGIN"
read_sdc $env(VIEWS_SDC)
puts "VIEWS SDC END"

file mkdir $env(VIEWS_OUT)
set summary [open $env(VIEWS_OUT)/summary.txt w]
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set unloaded 0
foreach line [split $annotation "\n"] {
  set word [string trim $line]
  if {$word == "" || [string match "Found *" $word]} {
    continue
  }
  # a driver whose net has no load needs no parasitics
  set driver [get_pins -quiet $word]
  if {$driver == ""} {
    set driver [get_ports -quiet $word]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net != "" && [get_pins -quiet -of_objects $net -filter "direction == input"] == ""
      && [get_ports -quiet -of_objects $net -filter "direction == output"] == ""} {
    incr unloaded
    continue
  }
  incr unannotated
  puts $summary "unannotated_driver $word"
}
puts $summary "unannotated $unannotated"
puts $summary "unloaded $unloaded"
puts $summary "clocks [llength [all_clocks]]"

set ports [open $env(VIEWS_OUT)/ports.csv w]
puts $ports "port,setup_ps,hold_ps"
foreach port [get_ports *] {
  if {[get_property $port direction] ni {input output}} {
    continue
  }
  puts $ports "[get_full_name $port],[get_property $port slack_max],[get_property $port slack_min]"
}
close $ports
puts $summary "done"
close $summary
puts "VIEWS DONE"
