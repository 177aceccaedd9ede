# scan twins, same drive and threshold
# the first two stages of each reset synchronizer have an asynchronous clear and no twin, so
# they stay plain and out of the chains
set db [ord::get_db]
set block [ord::get_db_block]

set scan_port [$block findBTerm scan_en]
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regsub {^DFFHQN} [[$inst getMaster] getName] SDFH twin_name]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 910 "no scan twin $twin_name for [$inst getName]"
  }

  # odb swaps only masters with the same pins, so the twin is a new instance of the same name
  set name [$inst getName]
  set connections [lmap pin [$inst getITerms] { list [[$pin getMTerm] getName] [$pin getNet] }]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach connection $connections {
    lassign $connection terminal net
    if {$net ne "NULL"} {
      [$inst findITerm $terminal] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# clock gates must open on scan_en, through their test enable
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $scan_enable} {
    utl::error FLW 911 "clock gate [$inst getName] takes its test enable from elsewhere than scan_en"
  }
}

# the twins are new instances, so the crossing exceptions that named the old ones are read again
source constraints/rru_crossings.sdc

puts "scan: $swapped flops swapped"
