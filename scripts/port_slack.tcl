# Port slack of the hand-off views, one OpenSTA session

set label "$::env(FDE_PORT_MODE) $::env(FDE_PORT_CORNER)"
puts "port_slack: $label: reading [llength $::env(FDE_PORT_LIBERTY)] Liberty files"
foreach path $::env(FDE_PORT_LIBERTY) {
  read_liberty $path
}

# Link the netlist and read the parasitics and constraints
puts "port_slack: $label: reading $::env(FDE_PORT_NETLIST)"
read_verilog $::env(FDE_PORT_NETLIST)
link_design fde
read_spef $::env(FDE_PORT_SPEF)
puts "port_slack: $label: constraints $::env(FDE_PORT_SDC)"
read_sdc $::env(FDE_PORT_SDC)

# Analyse as sign-off does
# The views' constraints set the derates, and OpenSTA's defaults leave recovery, removal and
# clock gating checks out, which sign-off times.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_cmd_units -time ps

proc worst { args } {
  set found ""
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [sta::time_sta_ui [$end slack]]
    if { $found eq "" || $slack < $found } {
      set found $slack
    }
  }
  return $found
}

# Time every pair that sign-off reports
set stream [open $::env(FDE_PORT_PAIRS)]
set pairs [split [string trim [read $stream]] \n]
close $stream
set out [open $::env(FDE_PORT_OUT) w]
set done 0
foreach pair $pairs {
  lassign [split $pair \t] side port endpoint
  set slack ""
  if { $endpoint eq "" } {
    set slack [worst -path_delay $side -to [get_ports $port]]
  } elseif { [set pin [sta::find_pin $endpoint]] ne "NULL" } {
    set slack [worst -path_delay $side -from [get_ports $port] -to $pin]
  }
  puts $out [join [list pair $side $port $endpoint $slack] \t]
  incr done
}
puts "port_slack: $label: timed $done pairs that sign-off reports"

# Time every port on its own, over all its paths
set sources {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    dict set sources [get_full_name $pin] 1
  }
}
set outputs {}
foreach port [all_outputs] {
  dict set outputs [get_full_name $port] 1
}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if { [dict exists $sources $name] } {
    continue
  }
  set direction [expr { [dict exists $outputs $name] ? "output" : "input" }]
  foreach side {max min} {
    set slack [expr { $direction eq "input" ? [worst -path_delay $side -from $port] : [worst -path_delay $side -to $port] }]
    puts $out [join [list port $side $name $direction $slack] \t]
  }
}
close $out
puts "port_slack: $label: done"
