# Clock tree slew

set check check_clock_slew

# Note each clock's clock-path slew limit as the constraints set it
# The timer keeps these limits but its slew report leaves them out, so the check applies them.
set limits [dict create]
rename set_max_transition sdc_set_max_transition
proc set_max_transition { args } {
  if { "-clock_path" in $args } {
    foreach clock [lindex $args end] {
      dict set ::limits [get_name $clock] [lindex $args end-1]
    }
  }
  sdc_set_max_transition {*}$args
}
source [file join [file dirname [info script]] sta_load.tcl]

# Check that every clock has a limit
foreach clock [all_clocks] {
  set name [get_name $clock]
  if { ![dict exists $limits $name] } {
    fail "no set_max_transition -clock_path for clock $name"
  }
  puts "$prefix clock $name, limit [dict get $limits $name] ps"
}

# Collect the tree: clock sources, then every pin that a clock reaches up to the sinks
set tree [dict create]
set slews [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict lappend tree [get_full_name $source] [get_name $clock]
    dict set slews [get_full_name $source] [get_property $source slew_max]
  }
}
set bare_nets 0
foreach pin [get_pins -hierarchical *] {
  if { ![sta::is_clock $pin] } {
    continue
  }
  set name [get_full_name $pin]
  foreach clock [get_property $pin clocks] {
    dict lappend tree $name [get_name $clock]
  }
  dict set slews $name [get_property $pin slew_max]
  set net [$pin net]
  if { [$pin is_driver] && $net ne "NULL" && [$net wire_capacitance [sta::find_scene $corner] max] <= 0 } {
    incr bare_nets
  }
}
if { $bare_nets > 0 } {
  fail "$bare_nets clock nets have no parasitics in $::env(FDE_CHECK_SPEF)"
}

# Check that the tree reaches every register and SRAM clock pin
set sinks [all_registers -clock_pins]
set srams [get_cells -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile*" *]
set sram_clocks [get_pins -of_objects $srams -filter "name == clk || name == rclk || name == wclk"]
set missed {}
foreach pin [concat $sinks $sram_clocks] {
  if { ![dict exists $tree [get_full_name $pin]] } {
    lappend missed [get_full_name $pin]
  }
}
puts "$prefix [llength $sinks] register clock pins, [llength $sram_clocks] SRAM clock pins of [llength $srams] macros"
if { [llength $sram_clocks] == 0 } {
  fail "no SRAM clock pins found"
}
if { [llength $missed] > 0 } {
  fail "[llength $missed] register or SRAM clock pins are outside the clock tree, such as [lindex $missed 0]"
}

# Compare each pin's worse of the rise and fall slews with its clock's limit
set over {}
set worst {0.0 "" 0}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set limit [dict get $limits $clock_name]
  set count 0
  set worst_slew 0.0
  set worst_pin ""
  dict for {pin clocks} $tree {
    if { $clock_name ni $clocks } {
      continue
    }
    incr count
    set slew [dict get $slews $pin]
    if { $slew > $worst_slew } {
      set worst_slew $slew
      set worst_pin $pin
    }
    if { $slew > $limit } {
      lappend over [list $slew $pin $clock_name]
    }
  }
  puts [format "%s %s: %d pins, worst %.1f ps at %s" $prefix $clock_name $count $worst_slew $worst_pin]
  if { $count == 0 } {
    fail "no pins in the tree of clock $clock_name"
  }
  if { $worst_slew > [lindex $worst 0] } {
    set worst [list $worst_slew $worst_pin $limit]
  }
}

# Name the pins over their limit
set over [lsort -real -decreasing -index 0 $over]
foreach item [lrange $over 0 9] {
  lassign $item slew pin clock_name
  puts [format "%s   %.1f ps at %s (%s, limit %s ps)" $prefix $slew $pin $clock_name [dict get $limits $clock_name]]
}
if { [llength $over] > 0 } {
  lassign [lindex $over 0] slew pin clock_name
  fail [format "%d clock pins over the limit, worst %.1f ps at %s against %s ps" [llength $over] $slew $pin \
    [dict get $limits $clock_name]]
}
puts [format "%s ok, worst %.1f ps at %s against %s ps" $prefix {*}$worst]
