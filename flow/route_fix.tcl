# Reroute nets left with violations

# The router's stubborn-tile passes ran out of memory on the last few dozen markers, which sit
# where scan-enable and buffer nets meet the M3 landing pads of the supply via stacks. Routing
# stops before those passes, and the nets with markers are ripped up and routed again instead.
set block [ord::get_db_block]
if { ![info exists ::fde_route_report] } {
  set ::fde_route_report $::env(REPORTS_DIR)/5_route_drc.rpt
}
set report $::fde_route_report

proc marker_nets { report } {
  set names {}
  set stream [open $report]
  foreach line [split [read $stream] \n] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      if { $name ni {VDD VSS} } {
        lappend names $name
      }
    }
  }
  close $stream
  return [lsort -unique $names]
}

for { set round 1 } { $round <= $::env(FDE_ROUTE_FIX_ROUNDS) } { incr round } {
  set names [marker_nets $report]
  puts "route_fix: round $round, [llength $names] nets with markers"
  if { [llength $names] == 0 } {
    break
  }

  # Rip up the marked nets and route them again from their guides
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if { $net eq "NULL" } {
      utl::warn FLW 831 "route_fix: no net $name in the database, left as routed"
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  set report [file rootname $::fde_route_report]_fix_$round.rpt
  detailed_route -output_drc $report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
puts "route_fix: [llength [marker_nets $report]] nets with markers remain"
