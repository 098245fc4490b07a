# SRAM input hold margin

set check check_sram_hold

# The SRAM views are typical only, so their inputs need 13 ps of hold slack on top of the
# constraints' hold uncertainty.
set margin 13.0
source [file join [file dirname [info script]] sta_load.tcl]

# Free the clock gates' test enable in shift
# OpenSTA passes no rising edge through a clock gate whose test enable is held at 1, which would
# leave the SRAMs behind the two gates untimed in shift. The enable is left free instead, so
# that the gates pass the clock as they do in the layout.
if { $mode eq "shift" } {
  unset_case_analysis [get_ports test_mode]
  puts "$prefix test_mode left free, so that the SRAMs behind the clock gates are timed"
}

# Sort the SRAM inputs into timed, tied and untimed
set srams [get_cells -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile*" *]
set inputs [get_pins -of_objects $srams \
  -filter "direction == input && name != clk && name != rclk && name != wclk"]
if { [llength $inputs] == 0 } {
  fail "no SRAM inputs found"
}
set paths [find_timing_paths -path_delay min -to $inputs -group_path_count 100000 -endpoint_path_count 1]
set slacks [dict create]
foreach path $paths {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if { ![dict exists $slacks $pin] || $slack < [lindex [dict get $slacks $pin] 0] } {
    dict set slacks $pin [list $slack [get_full_name [get_property $path startpoint]]]
  }
}
set tied 0
set untimed {}
foreach pin $inputs {
  set name [get_full_name $pin]
  if { [dict exists $slacks $name] } {
    continue
  }
  if { [sta::pin_sim_logic_value $pin] in {0 1} } {
    incr tied
  } else {
    lappend untimed $name
  }
}
puts "$prefix [llength $inputs] inputs on [llength $srams] SRAMs: [dict size $slacks] timed, $tied tied off,\
  [llength $untimed] untimed"
if { [dict size $slacks] == 0 } {
  fail "no SRAM input is timed for hold"
}

# List the worst inputs against the margin
set worst [lsort -real -index 1 [lmap {pin item} $slacks { list $pin {*}$item }]]
puts "$prefix worst hold slacks, margin $margin ps"
foreach item [lrange $worst 0 9] {
  lassign $item pin slack start
  puts [format "%s   %6.1f ps at %s from %s" $prefix $slack $pin $start]
}
set short 0
foreach item $worst {
  if { [lindex $item 1] < $margin } {
    incr short
  }
}

# Give a verdict line for each fault
lassign [lindex $worst 0] pin slack
if { [llength $untimed] > 0 } {
  puts "$prefix FAIL: [llength $untimed] SRAM inputs have no hold check, such as [lindex $untimed 0]"
}
if { $short > 0 } {
  puts [format "%s FAIL: %d SRAM inputs have less than %.0f ps of hold slack, worst %.1f ps at %s" \
    $prefix $short $margin $slack $pin]
}
if { [llength $untimed] > 0 || $short > 0 } {
  exit 1
}
puts [format "%s ok, worst %.1f ps at %s" $prefix $slack $pin]
