# Saturation status ECO, second stage: route the new and changed nets of the placed database that
# flow/eco1.tcl wrote, with every other wire of release 1.1 held, put the fill back and write the
# routed database.
#
# FDE_ECO_GRID_ORIGIN moves the routing grid (database units); FDE_ECO_RELEASE names a file of held
# nets whose wires are routed again too, for the router's faults and markers that the held wires
# cause (empty or absent: none). Each released net is listed in the report.
#
# The same script routes the hold stage's buffers (flow/eco1_hold.tcl): FDE_ECO_ROUTE_INPUT and
# FDE_ECO_ROUTE_OUTPUT name the databases read and written, FDE_ECO_ROUTE_REPORT the report, and
# FDE_ECO_ROUTE_BASE a routed database of the ECO whose wires are held too: only the nets whose
# pins differ from it are routed. The comparison with release 1.1 is made in either case.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
proc setting { name default } {
  return [expr { [info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default }]
}
read_db $::env(RESULTS_DIR)/[setting FDE_ECO_ROUTE_INPUT 5_5_eco1_placed.odb]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report_name [setting FDE_ECO_ROUTE_REPORT eco1_route]
set ::eco_report [open $::env(REPORTS_DIR)/$report_name.rpt w]
source flow/eco1_procs.tcl

# Pins, wires and cells of release 1.1, read from its final database into a database of their own
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(FDE_ECO_START)
set start_block [[$start_db getChip] getBlock]
set pins_before [dict create]
set wires_before [dict create]
foreach net [$start_block getNets] {
  dict set pins_before [$net getName] [pin_list $net]
  dict set wires_before [$net getName] [wire_signature $net]
}
set insts_before [dict create]
set start_fill [dict create]
foreach inst [$start_block getInsts] {
  dict set insts_before [$inst getName] 1
  if { [is_fill $inst] } {
    dict set start_fill [$inst getName] 1
  }
}
odb::dbDatabase_destroy $start_db

# Pins and wires of the routed ECO database that the hold stage started from, where there is one
set base [setting FDE_ECO_ROUTE_BASE ""]
set pins_base [dict create]
set wires_base [dict create]
if { $base ne "" } {
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $::env(RESULTS_DIR)/$base
  foreach net [[[$base_db getChip] getBlock] getNets] {
    dict set pins_base [$net getName] [pin_list $net]
    dict set wires_base [$net getName] [wire_signature $net]
  }
  odb::dbDatabase_destroy $base_db
}

# The ECO's cells, and the fill cells that the placement took out
set ::added {}
set repair {}
foreach inst [$block getInsts] {
  if { ![dict exists $insts_before [$inst getName]] && ![is_fill $inst] } {
    lappend ::added $inst
    if { [string match eco1_repair_* [$inst getName]] } {
      lappend repair $inst
    }
  }
}
set ::removed_fill {}
dict for {name _} $insts_before {
  if { [$block findInst $name] eq "NULL" } {
    if { ![dict exists $start_fill $name] } {
      fail "the placement removed $name, which is not a fill cell"
    }
    lappend ::removed_fill $name
  }
}
note "placed database: [llength $::added] ECO cells, [llength $repair] of them repair buffers,\
  [llength $::removed_fill] fill cells taken out"

# Held nets to route again, from FDE_ECO_RELEASE
set released {}
if { [info exists ::env(FDE_ECO_RELEASE)] && $::env(FDE_ECO_RELEASE) ne "" } {
  set stream [open $::env(FDE_ECO_RELEASE)]
  foreach name [split [string trim [read $stream]] "\n"] {
    if { $name eq "" } {
      continue
    }
    set net [$block findNet $name]
    if { $net eq "NULL" || ![dict exists $pins_before $name] } {
      fail "released net $name is not a net of release 1.1"
    }
    if { [$net getSigType] eq "CLOCK" } {
      fail "released net $name is a clock net, which the ECO does not route again"
    }
    lappend released $name
  }
  close $stream
}

# Nets to route: new ones and those whose pins changed, against release 1.1, or against the routed
# ECO database where one is given
set changed {}
set to_route {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne [pin_list $net] } {
    lappend changed $name
  }
  if { $base eq "" ? [lsearch -exact $changed $name] >= 0 :
       ![dict exists $pins_base $name] || [dict get $pins_base $name] ne [pin_list $net] } {
    lappend to_route $name
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
note "[llength $changed] new and changed nets, [llength $to_route] of them to route"
foreach name $released {
  set net [$block findNet $name]
  if { [lsearch -exact $to_route $name] >= 0 } {
    fail "released net $name is routed already"
  }
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  puts $::eco_report "  released $name: a held net routed again"
}
note "[llength $released] held nets released to the router"
foreach name $changed {
  if { [dict exists $pins_before $name] } {
    puts $::eco_report "  changed $name: [llength [dict get $pins_before $name]] pins before,\
      [llength [pin_list [$block findNet $name]]] after"
  }
}
flush $::eco_report

# Hold every other wire: mark it FIXED for the router, which then never rips it up. A router in
# a new session otherwise repairs its markers by rerouting neighbours of the new wires.
proc set_wire_type { net type } {
  set wire [$net getWire]
  set signature [wire_signature $net]
  set ops [wire_ops $wire]
  # A wire that branches from a junction, as the router writes them, cannot be copied op by op
  if { [lsearch -index 0 $ops junction] >= 0 } {
    return 0
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set count [llength $ops]
  for {set index 0} {$index < $count} {incr index} {
    set op [lindex $ops $index]
    switch [lindex $op 0] {
      path {
        if { [lindex $ops [expr { $index + 1 }] 0] eq "rule" } {
          incr index
          $encoder newPath [lindex $op 1] $type [lindex $ops $index 1]
        } else {
          $encoder newPath [lindex $op 1] $type
        }
      }
      point { $encoder addPoint [lindex $op 1] [lindex $op 2] }
      point_ext { $encoder addPoint [lindex $op 1] [lindex $op 2] [lindex $op 3] }
      via { $encoder addVia [lindex $op 1] }
      tech_via { $encoder addTechVia [lindex $op 1] }
      rect { $encoder addRect {*}[lrange $op 1 4] }
      iterm { $encoder addITerm [lindex $op 1] }
      bterm { $encoder addBTerm [lindex $op 1] }
    }
  }
  $encoder end
  if { [wire_signature $net] ne $signature } {
    fail "copying the wire of [$net getName] as $type changed it"
  }
  return 1
}

set held {}
set left {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact $to_route [$net getName]] >= 0 } {
    continue
  }
  if { [set_wire_type $net FIXED] } {
    lappend held $net
  } elseif { [lsearch -exact $changed [$net getName]] < 0 } {
    fail "the wire of [$net getName], a net of release 1.1, branches from a junction and cannot be held"
  } else {
    lappend left [$net getName]
  }
}
note "[llength $held] routed nets held as FIXED for the router, [llength $left] of the ECO's routed nets left\
  as routed (their wires branch from junctions)"

# Take the fill cells out while routing, and put each back where it was afterwards, so that the
# router sees the cells as the flow's routing stage saw them.
set fill_cells {}
foreach inst [$block getInsts] {
  if { [is_fill $inst] } {
    lappend fill_cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus] [$inst getSourceType]]
    odb::dbInst_destroy $inst
  }
}
note "[llength $fill_cells] fill cells taken out for routing"

# Route the new and changed nets among the held wires
source flow/route_layers.tcl
# Move the routing grid by half a gcell from the flow's. Worker boxes follow it, and on the flow's
# grid a box of iteration 2 cut a kept scan enable pin off from all its access points (DRT-1231).
set grid_origin [expr { [info exists ::env(FDE_ECO_GRID_ORIGIN)] ? $::env(FDE_ECO_GRID_ORIGIN) : 285 }]
global_route -congestion_iterations 30 -grid_origin [list $grid_origin $grid_origin] -verbose
# Ask for more access points a pin: a worker whose box cuts a pin takes only the access points
# inside it, and stops with DRT-1231 when there are none.
#
# The held nets that stop the route are written to REPORT_release.txt, for a further run with
# FDE_ECO_RELEASE: the net of a pin that the router found no access point for, and each held
# signal net that a marker names. Clock nets are never released.
proc write_release { names } {
  set names [lsort -unique [concat $::released $names]]
  set stream [open $::env(REPORTS_DIR)/${::report_name}_release.txt w]
  foreach name $names {
    puts $stream $name
  }
  close $stream
  note "[llength $names] held nets written to ${::report_name}_release.txt for the next run"
}
file delete $::env(REPORTS_DIR)/${report_name}_release.txt
# The router's messages are also kept in a string, since its error names only its number
utl::teeStringBegin
set status [catch { detailed_route -output_drc $::env(REPORTS_DIR)/${report_name}_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/${report_name}_maze.log -droute_end_iter 64 -min_access_points 6 \
  -drc_report_iter_step 1 -verbose 1 } message]
set route_log [utl::teeStringEnd]
if { $status } {
  if { [regexp {Pin (\S+)/(\S+) does not have access point} $route_log _ inst_name pin_name] } {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
    if { $inst eq "NULL" } {
      fail "the router stopped on pin $inst_name/$pin_name, of no cell of the database: $message"
    }
    set net [[$inst findITerm $pin_name] getNet]
    if { [lsearch -exact $changed [$net getName]] >= 0 || [$net getSigType] eq "CLOCK" } {
      fail "the router stopped on pin $inst_name/$pin_name of net [$net getName], which cannot be released: $message"
    }
    write_release [list [$net getName]]
  }
  fail "the router stopped: $message"
}
set stream [open $::env(REPORTS_DIR)/${report_name}_drc.rpt]
set text [read $stream]
close $stream
set markers [regexp -all {violation type} $text]
note "$markers routing markers after the ECO route"
if { $markers > 0 } {
  set names {}
  foreach {_ sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    foreach source $sources {
      if { [regexp {^net:(.*)$} $source _ name] } {
        set net [$block findNet $name]
        if { $net ne "NULL" && [lsearch -exact $changed $name] < 0 && [$net getSigType] ne "CLOCK" } {
          lappend names $name
        }
      }
    }
  }
  puts $::eco_report $text
  write_release $names
  fail "$markers routing markers after the ECO route"
}

# Give the held wires back their type, then show that the router laid wires only on the new and
# changed nets
foreach net $held {
  set_wire_type $net ROUTED
}
set rerouted {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [dict exists $wires_before $name] && [dict get $wires_before $name] eq [wire_signature $net] } {
    continue
  }
  lappend rerouted $name
}
set strays {}
foreach name $rerouted {
  if { [lsearch -exact $changed $name] < 0 && [lsearch -exact $released $name] < 0 } {
    lappend strays $name
  }
}
note "[llength $rerouted] nets have new wires: [llength $changed] new and changed, [llength $released] released,\
  [llength $strays] others"
if { [llength $strays] > 0 } {
  fail "the router changed nets that the ECO did not touch: [lrange $strays 0 19]"
}
if { $base ne "" } {
  set moved {}
  set moved_left {}
  foreach net [$block getNets] {
    set name [$net getName]
    if { [dict exists $wires_base $name] && [lsearch -exact $to_route $name] < 0 && [lsearch -exact $released $name] < 0 &&
         [dict get $wires_base $name] ne [wire_signature $net] } {
      if { [lsearch -exact $left $name] >= 0 } {
        lappend moved_left $name
      } else {
        lappend moved $name
      }
    }
  }
  note "[llength $moved_left] of the ECO's nets left as routed were routed again here"
  note "[llength $moved] nets outside those routed here differ from $base"
  if { [llength $moved] > 0 } {
    fail "the router changed nets of $base that this run did not route: [lrange $moved 0 19]"
  }
}

# Put the fill cells back, then fill the gaps left beside the new cells with the columns still
# blocked, and open the columns
foreach fill $fill_cells {
  lassign $fill name master x y orient status source
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setSourceType $source
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
note "[llength $fill_cells] fill cells put back"
filler_placement -prefix [string toupper $report_name]_FILL_ $::env(FILL_CELLS)
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
global_connect
check_placement -verbose

# List what the ECO added and removed
set new_fill 0
foreach inst [$block getInsts] {
  if { ![dict exists $insts_before [$inst getName]] && [is_fill $inst] } {
    incr new_fill
  }
}
note "[llength $::added] cells added ([llength $repair] of them repair buffers), $new_fill fill cells added,\
  [llength $::removed_fill] fill cells removed"
foreach inst $::added {
  lassign [location $inst] x y
  puts $::eco_report [format "  %-28s %-48s (%.2f, %.2f)" [[$inst getMaster] getName] [$inst getName] \
    [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}
puts $::eco_report "Rerouted nets"
foreach name [lsort $rerouted] {
  puts $::eco_report "  $name"
}
close $::eco_report

# Where the ECO drew: each ECO cell's box and each segment and via of the rerouted nets, in um, for
# the count of DRC windows that hold them (scripts/drc_windows.py --required)
set stream [open $::env(REPORTS_DIR)/${report_name}_shapes.txt w]
puts $stream "# boxes of the ECO's cells and rerouted wires, in um, written by flow/eco1_route.tcl"
proc um { value } {
  return [format %.3f [expr { double($value) / $::dbu }]]
}
foreach inst $::added {
  set box [$inst getBBox]
  puts $stream "cell [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
foreach name $rerouted {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getWire] eq "NULL" } {
    continue
  }
  set previous {}
  foreach op [wire_ops [$net getWire]] {
    switch [lindex $op 0] {
      path { set previous {} }
      point - point_ext {
        lassign [lrange $op 1 2] x y
        if { [llength $previous] == 0 } {
          set previous [list $x $y]
        }
        lassign $previous px py
        puts $stream "wire $name [um [expr { min($px, $x) }]] [um [expr { min($py, $y) }]] [um [expr { max($px, $x) }]]\
          [um [expr { max($py, $y) }]]"
        set previous [list $x $y]
      }
      rect {
        lassign [lrange $op 1 4] x0 y0 x1 y1
        if { [llength $previous] } {
          lassign $previous px py
          puts $stream "wire $name [um [expr { $px + $x0 }]] [um [expr { $py + $y0 }]] [um [expr { $px + $x1 }]]\
            [um [expr { $py + $y1 }]]"
        }
      }
    }
  }
}
close $stream

write_db $::env(RESULTS_DIR)/[setting FDE_ECO_ROUTE_OUTPUT 5_route.odb]
