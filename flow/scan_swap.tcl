# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" } {
  utl::error FLW 901 "scan swap: the design has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if { $scan_en_net == "NULL" } {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# Collect the flops to replace
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { [regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor] } {
    lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$flavor]
  } elseif { [regexp {^(DFF|SDF|DHL|DLL)} $master_name] } {
    # Only DFFHQN has a scan twin of the same output polarity; anything else needs an RTL or
    # synthesis change (DFFHQx4 belongs in DONT_USE_CELLS).
    utl::error FLW 902 "scan swap: [$inst getName] is a $master_name, which has no scan equivalent"
  }
}

# Replace each flop, keeping its name, place and connections
set swapped [dict create]
foreach entry $flops {
  lassign $entry old_inst scan_master_name
  set scan_master [$db findMaster $scan_master_name]
  if { $scan_master == "NULL" } {
    utl::error FLW 903 "scan swap: master $scan_master_name is not loaded"
  }
  set name [$old_inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}__scan"]
  foreach pin {CLK D QN} {
    set net [[$old_inst findITerm $pin] getNet]
    [$old_inst findITerm $pin] disconnect
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  lassign [$old_inst getLocation] x y
  set orient [$old_inst getOrient]
  set status [$old_inst getPlacementStatus]
  odb::dbInst_destroy $old_inst
  $scan_inst rename $name
  $scan_inst setLocation $x $y
  $scan_inst setOrient $orient
  $scan_inst setPlacementStatus $status
  dict incr swapped $scan_master_name
}

# Report the swap
dict for {master count} $swapped {
  puts "scan swap: $count x $master"
}
puts "scan swap: [llength $flops] flops now scan flops, SE on [$scan_en_net getName]"
