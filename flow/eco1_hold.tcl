# Saturation status ECO, third stage: hold at FF on the routed database
#
# Rerouting a clock leaf that gained the ECO's flops moves the clock arrival at its other sinks, and
# that can only be seen once it is routed. The stage runs twice. FDE_ECO_HOLD_STEP=analyse
# extracts the routed database and lists every endpoint whose hold slack at the fast corner is
# under FDE_ECO_HOLD_TARGET ps (the flow's SDC leaves scan_en free, so scan shifts count too);
# it writes no database, since extraction encodes every wire anew. FDE_ECO_HOLD_STEP=edit reads
# the routed database again and puts a buffer in front of each listed pin, on the nearest free
# fill sites outside the supply stack columns. flow/eco1_route.tcl then routes only the nets that
# these buffers split, with every other wire held.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_6_eco1_routed.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set step $::env(FDE_ECO_HOLD_STEP)
set ::eco_report [open $::env(REPORTS_DIR)/eco1_hold_$step.rpt w]
source flow/eco1_procs.tcl
set buffer_cell BUFx2_ASAP7_75t_R
set pins_file $::env(REPORTS_DIR)/eco1_hold_pins.txt

if { $step eq "analyse" } {
  set target $::env(FDE_ECO_HOLD_TARGET)
  # Extracted wires at both corners, as the final report reads them
  source flow/parasitics.tcl
  set ::clock_tree_built 1
  source $::env(FDE_FLOW_SDC)
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(REPORTS_DIR)/eco1_hold.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORTS_DIR)/eco1_hold.spef
  }
  set stream [open $pins_file w]
  set count 0
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max $target] {
    set name [get_full_name [get_property $path endpoint]]
    note [format "hold: %-64s %6.1f ps" $name [get_property $path slack]]
    puts $stream $name
    incr count
  }
  close $stream
  note "$count endpoints under $target ps of hold slack at FF"
  close $::eco_report
  exit
}
if { $step ne "edit" } {
  fail "FDE_ECO_HOLD_STEP is $step, not analyse or edit"
}
set stream [open $pins_file]
set pins [lsearch -all -inline -not -exact [split [read $stream] "\n"] ""]
close $stream

# A buffer in front of each, placed where the pin is and then legalized alone
set added {}
set index 0
foreach name $pins {
  set pin [get_pins $name]
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm eq "" || $iterm eq "NULL" || [[$iterm getMTerm] getName] ni {D SI} } {
    fail "hold endpoint $name is not a flop's D or SI pin"
  }
  set net [$iterm getNet]
  if { [$net getSigType] eq "CLOCK" } {
    fail "hold endpoint $name is on a clock net"
  }
  lassign [location [$iterm getInst]] x y
  # insert_buffer appends a number to the names that it is given: name the buffer and its net again
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $buffer_cell -load_pins [list $pin] \
    -buffer_name eco1_hold_$index -net_name eco1_hold_${index}_net \
    -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]]]
  if { $inst eq "" || $inst eq "NULL" } {
    fail "no buffer was inserted before $name"
  }
  $inst rename eco1_hold_$index
  [[$inst findITerm Y] getNet] rename eco1_hold_${index}_net
  lappend added $inst
  incr index
}

if { [llength $added] > 0 } {
  # Take the fill out, block the columns, and legalize only the new buffers, a site away from
  # their neighbours; every other cell stays where it is
  set fill_cells {}
  foreach inst [$block getInsts] {
    if { [is_fill $inst] } {
      set box [$inst getBBox]
      lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus] [$inst getSourceType] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbInst_destroy $inst
    }
  }
  source flow/stack_keepout.tcl
  set statuses {}
  foreach inst [$block getInsts] {
    if { [lsearch -exact $added $inst] < 0 } {
      lappend statuses [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  set_placement_padding -instances [lmap inst $added { $inst getName }] -left 1 -right 1
  detailed_placement
  foreach entry $statuses {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  foreach inst $added {
    $inst setPlacementStatus FIRM
    lassign [location $inst] x y
    note [format "placed %s %s (%.2f, %.2f)" [[$inst getMaster] getName] [$inst getName] \
      [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  }

  # Put back each fill cell that no buffer now covers; the route stage fills the gaps
  set removed 0
  foreach fill $fill_cells {
    lassign $fill name master x y orient status source fx0 fy0 fx1 fy1
    set covered 0
    foreach inst $added {
      set box [$inst getBBox]
      if { [$box xMin] < $fx1 && [$box xMax] > $fx0 && [$box yMin] < $fy1 && [$box yMax] > $fy0 } {
        set covered 1
      }
    }
    if { $covered } {
      incr removed
      continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setSourceType $source
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  note "[llength $added] hold buffers placed, $removed fill cells under them taken out"
  global_connect
}

write_db $::env(RESULTS_DIR)/5_7_eco1_hold.odb
close $::eco_report
