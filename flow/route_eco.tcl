# Timing ECO in the detailed routing session

# The router keeps its routed design in this session, so a second detailed_route reroutes only
# the nets that the repair changed. In a new session it would route every net again over the
# wires that are already there.
set block [ord::get_db_block]
set ::eco_report [open $::env(REPORTS_DIR)/5_2_route_eco.rpt w]
set ::eco_paths $::env(REPORTS_DIR)/5_2_route_eco_paths.rpt
file delete $::eco_paths

proc note { text } {
  puts "eco: $text"
  puts $::eco_report $text
}

# Read the flow constraints against the routed tree
set ::clock_tree_built 1
source $::env(FDE_FLOW_SDC)
set_propagated_clock [all_clocks]
set ::sram_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "direction == input"]

# Extract a copy of the routed wires in a session of its own, and read them at both corners
# Extraction in this session would drop the router's patches from the wires that it keeps.
proc extract { name } {
  set ::env(FDE_EXTRACT_DB) $::env(RESULTS_DIR)/$name.odb
  set ::env(FDE_EXTRACT_SPEF) $::env(RESULTS_DIR)/$name.spef
  write_db $::env(FDE_EXTRACT_DB)
  exec $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) flow/extract.tcl >@ stdout 2>@ stderr
  file delete $::env(FDE_EXTRACT_DB)
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(FDE_EXTRACT_SPEF)
  }
}

proc slack_to { pins } {
  set paths [find_timing_paths -path_delay min -scenes [sta::find_scene fast] -to $pins]
  if { [llength $paths] == 0 } {
    utl::error FLW 860 "eco: no timed path into the SRAM inputs"
  }
  return [get_property [lindex $paths 0] slack]
}

proc record_timing { label } {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
  set sram [slack_to $::sram_inputs]
  note [format "%s: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast, SRAM input hold %.1f ps at fast" \
    $label $setup $hold $sram]
  set stream [open $::eco_paths a]
  puts $stream "\n$label the ECO: setup at slow, hold at fast, hold into the SRAM inputs at fast"
  close $stream
  report_checks -path_delay max -scenes [sta::find_scene slow] -group_path_count 5 -format end -digits 1 >> $::eco_paths
  report_checks -path_delay min -scenes [sta::find_scene fast] -group_path_count 5 -format end -digits 1 >> $::eco_paths
  report_checks -path_delay min -scenes [sta::find_scene fast] -to $::sram_inputs -group_path_count 5 \
    -format end -digits 1 >> $::eco_paths
  return [list $setup $hold $sram]
}

extract 5_2_route_before_eco
lassign [record_timing before] setup hold sram
set repair [expr { $setup < $::env(FDE_ECO_SETUP_MARGIN) || $hold < $::env(FDE_ECO_HOLD_MARGIN) }]

# Note each cell's master, place and nets before the repair
proc cell_state { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend nets [[$iterm getMTerm] getName]=[$net getName]
    }
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

if { $repair } {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
  }

  # Repair setup, then hold, with the global router following the changed nets
  set_dont_use $::env(DONT_USE_CELLS)
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(FDE_ECO_SETUP_MARGIN) -skip_buffer_removal -skip_gate_cloning \
    -skip_last_gasp
  repair_timing -hold -hold_margin $::env(FDE_ECO_HOLD_MARGIN)

  # Legalize only new and resized cells: every other cell is locked in place meanwhile
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] &&
         [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_route -end_incremental

  # List the changed cells and their nets
  set changed {}
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $before $name] && [dict get $before $name] eq [cell_state $inst] } {
      continue
    }
    lappend changed $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach name [dict keys $before] {
    if { [$block findInst $name] eq "NULL" } {
      lappend changed $name
    }
  }
  note "[llength $changed] cells added, resized or removed, on [dict size $nets] nets"
  foreach name [lsort $changed] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      puts $::eco_report "  removed $name"
    } else {
      puts $::eco_report "  [[$inst getMaster] getName] $name"
    }
  }
  puts $::eco_report "Nets on the changed cells"
  foreach name [lsort [dict keys $nets]] {
    puts $::eco_report "  $name"
  }

  # Route the changed nets among the kept wires
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_eco.log \
    -verbose 1
  set stream [open $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt]
  set markers [regexp -all {violation type} [read $stream]]
  close $stream
  note "$markers routing markers after the ECO"
  extract 5_2_route_after_eco
  lassign [record_timing after] setup hold sram
  if { $markers > 0 } {
    utl::warn FLW 861 "eco: $markers routing markers after the ECO route"
  }
} else {
  note "no repair needed: the routed database is kept as it is"
}
close $::eco_report
