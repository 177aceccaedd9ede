set_thread_count 4

# one corner a session, since a session with several gives the fast view the slow clock-to-output
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
foreach family {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {LVT RVT SLVT} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_2*.lib*] {
      if {![string match *_250407.* $library]} {
        read_liberty $library
      }
    }
  }
}
foreach macro {fakeram7_256x256 fakeram7_256x32 fakeregfile_32x46} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

set_cmd_units -time ps
set ::clock_tree_built 1
set work $::env(VIEW_WORK)
set mode $::env(VIEW_MODE)
# a speed bin's own constraints for the mode, where the hand-off names them
set mode_constraints constraints/rru_$mode.sdc
if {[info exists ::env(VIEW_MODE_SDC)]} {
  set mode_constraints $::env(VIEW_MODE_SDC)
}
file mkdir $work

# Port delays count from the clock arrival at a reference register, which only a session with the
# layout can find. These read the reference pins from the constraints as written, and their early and
# late arrival.
proc reference_pins {written} {
  set input [open $written]
  set pins {}
  foreach line [split [read $input] "\n"] {
    if {[regexp {^set_(input|output)_delay .* -reference_pin \[get_pins \{([^\}]*)\}\]} $line -> kind pin_name]} {
      dict set pins $pin_name 1
    }
  }
  close $input
  return [dict keys $pins]
}

proc arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    utl::error FLW 961 "reference pin $pin_name is not in the layout"
  }
  with_output_to_variable text { report_arrival -digits 4 $pin }
  if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    utl::error FLW 962 "no rising clock arrival at $pin_name"
  }
  list $clock $early $late
}

proc write_references {written path} {
  set arrivals {}
  set output [open $path w]
  puts $output "clock,pin,early_ps,late_ps"
  foreach pin_name [lsort [reference_pins $written]] {
    set found [arrival $pin_name]
    dict set arrivals $pin_name [lrange $found 1 2]
    puts $output [join [list [lindex $found 0] $pin_name {*}[lrange $found 1 2]] ,]
    utl::info FLW 965 [format "reference of %s at %s: early %.2f, late %.2f ps" [lindex $found 0] $pin_name \
      {*}[lrange $found 1 2]]
  }
  close $output
  return $arrivals
}

# The model would count the ports' driving cell into every arc, so it is written from copies of the
# constraints without set_driving_cell, in the work folder. The reference arrivals without the
# driver go beside it, for the read-back of the model against the port budgets.
if {[info exists ::env(VIEW_LIB)]} {
  proc without_drivers {source target replacements} {
    set input [open $source]
    set output [open $target w]
    set dropped 0
    foreach line [split [read $input] "\n"] {
      if {[string match "set_driving_cell *" [string trim $line]]} {
        incr dropped
        continue
      }
      puts $output [string map $replacements $line]
    }
    close $input
    close $output
    return $dropped
  }
  set common $work/rru_common_${mode}_$corner.sdc
  if {![without_drivers constraints/rru_common.sdc $common {}]} {
    utl::error FLW 960 "constraints/rru_common.sdc has no set_driving_cell line to take out"
  }
  set mode_sdc $work/rru_${mode}_$corner.sdc
  without_drivers $mode_constraints $mode_sdc [list constraints/rru_common.sdc $common]
  read_sdc $mode_sdc
  write_timing_model -library_name rru_[string tolower $corner] -cell_name rru $::env(VIEW_LIB)
  write_sdc -no_timestamp $work/model_${mode}_${corner}_written.sdc
  write_references $work/model_${mode}_${corner}_written.sdc $work/model_references_$corner.csv
  exit
}

# the hand-off constraints: the mode's own, read as the sign-off run reads them
read_sdc $mode_constraints

# port slack as signed off, which the read-back of the hand-off copy compares against
set ports [open $work/ports_${mode}_$corner.csv w]
puts $ports "port,setup_ps,hold_ps"
foreach port [get_ports *] {
  if {[get_property $port direction] ni {input output}} {
    continue
  }
  puts $ports "[get_full_name $port],[get_property $port slack_max],[get_property $port slack_min]"
}
close $ports

# The hand-off copy takes the reference arrival in as a number at this corner, on the side that the
# timer takes: an input's launch is the late arrival for -max and the early one for -min, an output's
# capture the early arrival for -max and the late one for -min.
set written $work/rru_${mode}_${corner}_written.sdc
write_sdc -no_timestamp $written
set arrivals [write_references $written $work/references_${mode}_$corner.csv]

set input [open $written]
set output [open $::env(VIEW_SDC) w]
puts $output "# rru, mode $mode, corner $corner: the constraints as signed off. Each port delay holds the clock"
puts $output "# arrival at this corner's reference register, so it counts from the clock's edge at its port."
set converted 0
foreach line [split [read $input] "\n"] {
  if {[regexp {^# (generated-by|libraries):} $line]} {
    continue
  }
  if {[regexp {^(set_(input|output)_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} $line \
         -> command kind delay options pin_name ports]} {
    if {[regexp -- {-max} $options]} {
      set late [expr {$kind eq "input"}]
    } elseif {[regexp -- {-min} $options]} {
      set late [expr {$kind eq "output"}]
    } else {
      utl::error FLW 963 "port delay without -min or -max: $line"
    }
    set reference [lindex [dict get $arrivals $pin_name] $late]
    set value [expr {$kind eq "input" ? $delay + $reference : $delay - $reference}]
    set line [format "%s %.4f %s %s" $command $value $options $ports]
    incr converted
  }
  puts $output $line
}
close $input
close $output
utl::info FLW 964 "hand-off constraints: $converted port delays take their clock arrival as a number"
