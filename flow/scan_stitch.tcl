# Scan chain stitch

set block [ord::get_db_block]
set chains_by_clock {clk {0 1 2 3 4 5 6} pclk {7}}
set asynchronous_inputs {rst_n presetn}

# Follow a net back through buffers, inverters and clock gates, counting the inversions
proc scan_trace_back { net } {
  set inversions 0
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "NULL" } {
      return [list none {} $inversions]
    }
    set master_name [[$driver getMaster] getName]
    if { [regexp {^ICG} $master_name] } {
      set net [[$driver findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB[0-9]|INV|CKINV)} $master_name] } {
      incr inversions [regexp {^(INV|CKINV)} $master_name]
      set net [[$driver getFirstInput] getNet]
    } else {
      return [list inst $driver $inversions]
    }
  }
  return [list none {} $inversions]
}

proc scan_location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Order units as a U: east along the lower half, back west along the upper half, each half
# serpentine over narrow columns
proc scan_order_u { units column_pitch } {
  set keyed {}
  foreach unit $units {
    lassign [scan_location [lindex $unit 0]] x y
    lappend keyed [list $x $y $unit]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set half [expr { [llength $keyed] / 2 }]
  set ordered {}
  foreach part [list [lrange $keyed 0 [expr { $half - 1 }]] [lrange $keyed $half end]] direction {1 -1} {
    set columns {}
    foreach item $part {
      lassign $item x y unit
      set column [expr { $x / $column_pitch }]
      set up [expr { $column % 2 == 0 ? $y : -$y }]
      lappend columns [list [expr { $direction * $column }] [expr { $direction * $up }] $unit]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $columns]] {
      lappend ordered {*}[lindex $item 2]
    }
  }
  return $ordered
}

# Sort the scan flops by clock
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if { ![regexp {^SDFH} [[$inst getMaster] getName]] } {
    continue
  }
  if { [[$inst findITerm SI] getNet] != "NULL" } {
    utl::error FLW 911 "scan stitch: [$inst getName] is already stitched"
  }
  lassign [scan_trace_back [[$inst findITerm CLK] getNet]] kind root inversions
  if { $kind != "port" || ![dict exists $chains_by_clock $root] || $inversions % 2 } {
    utl::error FLW 912 "scan stitch: [$inst getName] is clocked from $kind $root through $inversions inverters, which no chain takes"
  }
  dict set domain $inst $root
  lappend flops $inst
}
puts "scan stitch: [llength $flops] scan flops"

# Find synchronizer first stages and the stage that follows each
set followers [dict create]
set first_stages {}
foreach inst $flops {
  lassign [scan_trace_back [[$inst findITerm D] getNet]] kind source
  if { $kind == "port" && [lsearch -exact $asynchronous_inputs $source] >= 0 } {
    lappend first_stages $inst
  } elseif { $kind == "inst" && [dict exists $domain $source] } {
    if { [dict get $domain $source] != [dict get $domain $inst] } {
      lappend first_stages $inst
    } else {
      dict lappend followers $source $inst
    }
  }
}

# Keep each first stage and its second stage together, so that no chain ends on a first stage
set unit_of [dict create]
foreach inst $flops {
  dict set unit_of $inst [list $inst]
}
foreach first $first_stages {
  if { ![dict exists $followers $first] || ![dict exists $unit_of $first] } {
    utl::error FLW 913 "scan stitch: synchronizer stage [$first getName] has no second stage"
  }
  set second [lindex [dict get $followers $first] 0]
  dict set unit_of $first [list $first $second]
  dict unset unit_of $second
}
puts "scan stitch: [llength $first_stages] synchronizer first stages, each followed by its second stage"

# Split each clock's flops into bands of equal length, south to north
set column_pitch [expr { 3 * [$block getDbUnitsPerMicron] }]
set chain_order [dict create]
dict for {clock chain_list} $chains_by_clock {
  set units {}
  set total 0
  dict for {inst unit} $unit_of {
    if { [dict get $domain $inst] == $clock } {
      lassign [scan_location $inst] x y
      lappend units [list $y $unit]
      incr total [llength $unit]
    }
  }
  set units [lsort -integer -index 0 $units]

  # Give the southern band to the chain whose scan_in pin is southernmost
  set pins {}
  foreach chain $chain_list {
    lassign [[$block findBTerm "scan_in\[$chain\]"] getFirstPinLocation] placed x y
    lappend pins [list $chain [expr { $placed ? $y : $chain }]]
  }
  set count [llength $chain_list]
  set taken 0
  set band_index 0
  foreach pin [lsort -integer -index 1 $pins] {
    set chain [lindex $pin 0]
    incr band_index
    set target [expr { ($total * $band_index + $count - 1) / $count }]
    set band {}
    while { $taken < $target && [llength $units] > 0 } {
      set unit [lindex $units 0 1]
      set units [lrange $units 1 end]
      lappend band $unit
      incr taken [llength $unit]
    }
    dict set chain_order $chain [list $clock [scan_order_u $band $column_pitch]]
  }
}

# Port cells of the chains. Each scan_in meets a buffer. Each scan_out is driven by a buffer behind
# an AND gate that passes the last flop only while scan_en is high, so that scan_out is 0 in
# functional operation and known from reset, since no scan flop has a reset.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set port_gate [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
if { $port_buffer == "NULL" || $port_gate == "NULL" } {
  utl::error FLW 915 "scan stitch: BUFx2_ASAP7_75t_L or AND2x2_ASAP7_75t_L is not in the libraries"
}
set core [$block getCoreArea]

# Place a port cell at its pin, pulled inside the core; detailed placement legalizes it
proc scan_port_cell { block master name bterm } {
  set inst [odb::dbInst_create $block $master $name]
  lassign [$bterm getFirstPinLocation] placed x y
  set core [$block getCoreArea]
  if { !$placed } {
    set x [$core xMin]
    set y [$core yMin]
  }
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight]) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# The scan enable as the flops see it: behind its port buffer, where there is one
set scan_en_port [$block findBTerm scan_en]
if { $scan_en_port == "NULL" || [$scan_en_port getNet] == "NULL" } {
  utl::error FLW 916 "scan stitch: port scan_en is missing or unconnected"
}
set scan_enable [$scan_en_port getNet]
set enable_loads {}
foreach iterm [$scan_enable getITerms] {
  if { [$iterm isInputSignal] } {
    lappend enable_loads $iterm
  }
}
if { [llength $enable_loads] == 1 } {
  set enable_buffer [[lindex $enable_loads 0] getInst]
  if { [regexp {^(BUF|HB[0-9])} [[$enable_buffer getMaster] getName]] } {
    set scan_enable [[$enable_buffer findITerm Y] getNet]
  }
}
puts "scan stitch: scan_out gates take the scan enable from net [$scan_enable getName]"

# Stitch each chain from scan_in to scan_out
set chain_file [expr { [info exists ::env(SCAN_CHAINS_FILE)] ? $::env(SCAN_CHAINS_FILE) : "$::env(RESULTS_DIR)/scan_chains.txt" }]
set stream [open $chain_file w]
puts $stream "# scan chains of [$block getName], written by flow/scan_stitch.tcl"
foreach chain [lsort -integer [dict keys $chain_order]] {
  lassign [dict get $chain_order $chain] clock order
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 914 "scan stitch: ports scan_in\[$chain\] and scan_out\[$chain\] are missing"
  }
  set port_net [$scan_in getNet]
  if { $port_net == "NULL" } {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $port_net
  } elseif { [llength [$port_net getITerms]] > 0 } {
    utl::error FLW 917 "scan stitch: scan_in\[$chain\] already drives [llength [$port_net getITerms]] pins"
  }
  set buffer [scan_port_cell $block $port_buffer "scan_in_buffer_$chain" $scan_in]
  [$buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_${chain}_buffered"]
  [$buffer findITerm Y] connect $previous
  puts $stream "chain $chain $clock [llength $order]"
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if { $previous == "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
      $output connect $previous
    }
    puts $stream [$inst getName]
  }

  # Move scan_out from its tie-off to the gate and buffer behind the last flop, and delete the
  # tie-off if nothing else uses it
  set tied [$scan_out getNet]
  $scan_out disconnect
  set gate [scan_port_cell $block $port_gate "scan_out_gate_$chain" $scan_out]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  set gated [odb::dbNet_create $block "scan_out_${chain}_gated"]
  [$gate findITerm Y] connect $gated
  set buffer [scan_port_cell $block $port_buffer "scan_out_buffer_$chain" $scan_out]
  [$buffer findITerm A] connect $gated
  set port_net [odb::dbNet_create $block "scan_out_${chain}_port"]
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  while { $tied != "NULL" && [$tied getBTermCount] == 0 && [llength [$tied getITerms]] == 1 } {
    set driver [[lindex [$tied getITerms] 0] getInst]
    if { ![regexp {^(BUF|TIELO|TIEHI)} [[$driver getMaster] getName]] } {
      break
    }
    set upstream "NULL"
    if { [regexp {^BUF} [[$driver getMaster] getName]] } {
      set upstream [[$driver getFirstInput] getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
    set tied $upstream
  }
  puts "scan stitch: chain $chain on $clock, [llength $order] flops"
}
close $stream

# Lockup latches are needed only where a chain changes clock, and every chain stays on one
puts "scan stitch: 0 lockup latches, every chain is clocked by one clock"
puts "scan stitch: chain order written to $chain_file"
