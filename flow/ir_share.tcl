foreach name {IR_DATABASE IR_NET IR_VOLTS IR_POWER IR_SOURCES IR_RESISTANCE IR_OUT IR_THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "IR ERROR $name is not set"
    exit 1
  }
}
foreach path [list $::env(IR_DATABASE) $::env(IR_POWER) $::env(IR_SOURCES) $::env(IR_RESISTANCE)] {
  if {![file exists $path]} {
    puts "IR ERROR missing file $path"
    exit 1
  }
}
set net_name $::env(IR_NET)
set out $::env(IR_OUT)
file mkdir $out
set_thread_count $::env(IR_THREADS)

# database
if {[string match *.def $::env(IR_DATABASE)]} {
  if {![info exists ::env(IR_LEFS)] || $::env(IR_LEFS) eq ""} {
    puts "IR ERROR a DEF needs IR_LEFS"
    exit 1
  }
  foreach lef $::env(IR_LEFS) {
    read_lef $lef
  }
  read_def $::env(IR_DATABASE)
} else {
  read_db $::env(IR_DATABASE)
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  puts "IR ERROR no net $net_name"
  exit 1
}

# layer resistance
# The kit's LEF gives no sheet resistance, so each layer takes the wire resistance per micron of
# the platform's RC settings times its default width, and each cut layer the resistance of one via.
set file [open $::env(IR_RESISTANCE)]
while {[gets $file line] >= 0} {
  lassign $line layer_name kind value
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    puts "IR ERROR no layer $layer_name"
    exit 1
  }
  if {$kind eq "wire"} {
    $layer setResistance [expr {$value * 1000.0 * [$layer getWidth] / $dbu}]
  } else {
    $layer setResistance [expr {$value * 1000.0}]
  }
}
close $file
set levels {}
foreach wire [$net getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia]} {
      lappend levels [[$box getTechLayer] getRoutingLevel]
    }
  }
}
if {$levels eq ""} {
  puts "IR ERROR net $net_name has no special wires"
  exit 1
}
set levels [lsort -integer -unique $levels]
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if {$type eq "ROUTING"} {
    set level [$layer getRoutingLevel]
  } elseif {$type eq "CUT" && [$layer getUpperLayer] ne "NULL"} {
    set level [expr {[[$layer getUpperLayer] getRoutingLevel] - 0.5}]
  } else {
    continue
  }
  if {$level >= [lindex $levels 0] && $level <= [lindex $levels end] && [$layer getResistance] <= 0} {
    puts "IR ERROR layer [$layer getName] carries $net_name and has no resistance"
    exit 1
  }
  if {$level >= 1 && $level <= [lindex $levels end]} {
    puts [format "IR RESISTANCE %s %.4g" [$layer getName] [$layer getResistance]]
  }
}

# supply voltages
foreach other [$block getNets] {
  switch [$other getSigType] {
    POWER { set_pdnsim_net_voltage -net [$other getName] -voltage $::env(IR_VOLTS) }
    GROUND { set_pdnsim_net_voltage -net [$other getName] -voltage 0 }
  }
}
set volts [expr {[$net getSigType] eq "POWER" ? $::env(IR_VOLTS) : 0}]

# instance power
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ ""} [$inst getName]] $inst
}
set file [open $::env(IR_POWER)]
set count 0
set total 0.0
while {[gets $file line] >= 0} {
  lassign [split $line \t] name watts
  if {![dict exists $instances $name]} {
    puts "IR ERROR the power file names $name, which the database lacks"
    exit 1
  }
  set inst [dict get $instances $name]
  set_pdnsim_inst_power -inst [$inst getName] -power $watts
  dict unset instances $name
  incr count
  set total [expr {$total + $watts}]
}
close $file
if {[dict size $instances] > 0} {
  puts "IR ERROR [dict size $instances] instances of the database have no power, [lindex [dict keys $instances] 0] first"
  exit 1
}
puts [format "IR POWER %d instances %.6f W" $count $total]

# feed points
# The net's ports span whole M7 straps, which would feed every strap along its length. They are
# removed, so the net is fed at the listed crossings alone, each a square of its strap's width.
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
}
set straps {}
foreach wire [$net getSWires] {
  foreach box [$wire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
      lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set file [open $::env(IR_SOURCES)]
set vsrc_path $out/$net_name.vsrc
set vsrc [open $vsrc_path w]
set count 0
while {[gets $file line] >= 0} {
  lassign $line x y
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set size 0
  foreach strap $straps {
    lassign $strap x1 y1 x2 y2
    if {$px >= $x1 && $px <= $x2 && $py >= $y1 && $py <= $y2} {
      set size [expr {double(min($x2 - $x1, $y2 - $y1)) / $dbu}]
      break
    }
  }
  if {$size == 0} {
    puts "IR ERROR feed point ($x, $y) of $net_name lies on no M7 strap of the net"
    exit 1
  }
  puts $vsrc [format "%.4f, %.4f, %.4f, %s" $x $y $size $volts]
  incr count
}
close $file
close $vsrc
puts "IR SOURCES $count on $net_name"

analyze_power_grid -net $net_name -vsrc $vsrc_path -voltage_file $out/$net_name.voltage.csv \
  -error_file $out/$net_name.errors
if {[info exists ::env(IR_SPICE)] && $::env(IR_SPICE) ne ""} {
  write_pg_spice -net $net_name -vsrc $vsrc_path $out/$net_name.sp
}
puts "IR DONE $net_name"
