# Stage report and checks

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
set stage $::env(FDE_STAGE)
set mode $::env(FDE_MODE)
set strict [expr { [info exists ::env(FDE_STRICT)] && $::env(FDE_STRICT) }]
set sdc [dict get [list func $::env(FDE_FUNC_SDC) shift $::env(FDE_SHIFT_SDC)] $mode]
set summary $::env(REPORTS_DIR)/fde_${stage}_${mode}
set failures {}

proc failure { text } {
  lappend ::failures $text
  puts "report: FAIL $text"
}

# Load the stage with the slow and fast corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source flow/parasitics.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "report: $stage, mode $mode, [expr { $strict ? {checks fail the stage} : {checks reported only} }]"

# Read the mode's constraints, noting each name or pattern that matches nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command fde_$command
  proc $command { args } [string map [list COMMAND $command] {
    foreach pattern [lindex $args end] {
      if { [llength [fde_COMMAND {*}[lrange $args 0 end-1] $pattern]] == 0 } {
        lappend ::unmatched "COMMAND $pattern"
      }
    }
    return [fde_COMMAND {*}$args]
  }]
}
set ::clock_tree_built [expr { [string index $stage 0] >= 4 }]
source $sdc
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename fde_$command $command
}
puts "report: [llength $unmatched] constraint queries match nothing in $sdc"
foreach query $unmatched {
  puts "report:   $query"
}
if { $strict && [llength $unmatched] > 0 } {
  failure "$sdc has queries that match nothing"
}

# Count cells, area and utilization
set cells 0
set taps 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { [$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER} } {
    incr taps
    set tap_area [expr { $tap_area + $area }]
  } else {
    incr cells
    set cell_area [expr { $cell_area + $area }]
    if { [string match *_SL [$master getName]] } {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]
set utilization [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / max($core_area, 1.0) }]
puts [format "report: cells %d, cell area %.1f um2, macro area %.1f um2, taps %d" \
  $cells $cell_area $macro_area $taps]
if { $core_area > 0 } {
  puts [format "report: core %.1f um2, utilization %.2f%%" $core_area $utilization]
}
puts [format "report: SLVT %.1f%% of cells" [expr { 100.0 * $slvt / max($cells, 1) }]]

# Annotate wires: extracted after detailed routing, read once for each corner, else global
# route or placement estimates
set placed [expr { [string index $stage 0] >= 3 }]
set routed [expr { [string index $stage 0] >= 6 || [string match 5_*route $stage] }]
if { $routed } {
  set spef $::env(RESULTS_DIR)/$stage.spef
  if { ![file exists $spef] } {
    set spef $::env(REPORTS_DIR)/fde_$stage.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  set wires "extracted parasitics"
} elseif { [string match 5_1* $stage] } {
  if { ![grt::have_routes] } {
    read_guides $::env(RESULTS_DIR)/route.guide
  }
  estimate_parasitics -global_routing
  set wires "global route parasitics"
} elseif { $placed } {
  estimate_parasitics -placement
  set wires "placement parasitics"
} else {
  set wires "no wires"
}

# Time the mode: setup at the slow corner, hold at the fast one
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
puts [format "report: setup WNS %.1f ps, TNS %.1f ps at slow; hold WNS %.1f ps at fast, %s" \
  $setup $setup_tns $hold $wires]

# Write the worst setup slack of every endpoint at the slow corner, for the stage spread check.
# The clocks are asynchronous, so the timer's warning that they share no period is left out of
# the file, which the check reads line by line.
if { $mode eq "func" } {
  suppress_message STA 1010
  report_checks -path_delay max -format end -group_path_count 100000 -endpoint_path_count 1 \
    -scenes slow > $summary.endpoints_slow.rpt
}

# List unconstrained endpoints; constant pins are not timed in this mode and are left out
set loose {}
foreach finding [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $finding 1 end] {
    set pin [sta::find_pin $name]
    if { $pin ne "NULL" && [sta::pin_sim_logic_value $pin] in {0 1} } {
      continue
    }
    lappend loose $name
  }
}
puts "report: [llength $loose] unconstrained endpoints in $mode"
foreach name [lrange $loose 0 9] {
  puts "report:   $name"
}
set stream [open $summary.unconstrained w]
puts $stream [join $loose \n]
close $stream

# An endpoint fails when neither mode times it
if { $strict && $mode eq "shift" } {
  if { [catch { open $::env(REPORTS_DIR)/fde_${stage}_func.unconstrained } stream] } {
    failure "no list of unconstrained endpoints from mode func"
  } else {
    set untimed {}
    foreach name [split [read $stream] \n] {
      if { $name ne "" && $name in $loose } {
        lappend untimed $name
      }
    }
    close $stream
    if { [llength $untimed] > 0 } {
      failure "[llength $untimed] endpoints are timed in no mode, such as [lindex $untimed 0]"
    }
  }
}

# Hold the placed macros to the plan: locked, inside the core, apart, and the pins of a turned
# macro toward the middle, those of an upright one on its west or east edge
if { $strict && $mode eq "func" } {
  set core_middle [expr { ([$core yMin] + [$core yMax]) / 2 }]
  set macros {}
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if { [$inst getPlacementStatus] ni {LOCKED FIRM COVER} } {
      failure "macro $name is not fixed in place"
    }
    if { [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
         [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] } {
      failure "macro $name lies outside the core"
    }
    foreach other $macros {
      lassign $other other_name x0 y0 x1 y1
      if { [$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax] } {
        failure "macros $name and $other_name overlap"
      }
    }
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set upright [expr { [$inst getOrient] in {R0 MY MX R180} }]
    set pins 0
    set facing 0
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} } {
        continue
      }
      lassign [$iterm getAvgXY] - pin_x pin_y
      set macro_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      incr pins
      if { $pin_x - [$box xMin] < [$box getDX] / 8 } {
        incr west
      } elseif { [$box xMax] - $pin_x < [$box getDX] / 8 } {
        incr east
      }
      if { !$upright && ($macro_y > $core_middle) == ($pin_y < $macro_y) } {
        incr facing
      }
    }
    if { $upright } {
      set facing [expr { max($west, $east) }]
    }
    if { $facing != $pins } {
      set wanted [expr { $upright ? "off its west or east edge" : "away from the middle" }]
      failure "macro $name has [expr { $pins - $facing }] of $pins pins $wanted"
    }
  }
  puts "report: [llength $macros] macros checked"

  # Cells legal and every supply pin on the grid
  if { [catch { check_placement -verbose } message] } {
    failure "check_placement: $message"
  }
  foreach net {VDD VSS} {
    if { [catch { check_power_grid -net $net } message] } {
      failure "$net grid: $message"
    }
  }
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
        incr floating
      }
    }
  }
  if { $floating > 0 } {
    failure "$floating supply pins are on no net"
  }
}

# Write the summary line and stop on a failure
set stream [open $summary.txt w]
puts $stream [format "%s %s cells %d area_um2 %.1f utilization_pct %.2f setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f unconstrained %d unmatched %d failures %d" \
  $stage $mode $cells $cell_area $utilization $setup $setup_tns $hold [llength $loose] \
  [llength $unmatched] [llength $failures]]
close $stream
if { [llength $failures] > 0 } {
  utl::error FLW 899 "report: [llength $failures] checks failed at $stage in mode $mode"
}
puts "report: done"
