# Macro clock pins before the tree

# Take the macros' clock pins off their nets, so that the tree builder does not give them a
# macro tree of their own, clocked well ahead of the registers. flow/post_cts.tcl hangs them on
# the register tree again. The kit's LEF marks these pins SIGNAL, so they are found by name.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [[$iterm getMTerm] getName] ni {clk rclk wclk} } {
      continue
    }
    lappend ::macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::macro_clock_pins] macro clock pins taken off the tree"
