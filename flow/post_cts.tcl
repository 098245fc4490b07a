# Macro clock pins and timing repair after the tree

set block [ord::get_db_block]

# Follow a clock net up through buffers and inverters to the net that the tree grew from
proc tree_root { net } {
  while { 1 } {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]] } {
      return [$net getName]
    }
    set net [[$driver getFirstInput] getNet]
  }
}

# Collect the leaf nets of each tree: driven by a buffer, loading register clock pins
set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver "NULL"
  set registers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [[$iterm getInst] isBlock] == 0 && [[$iterm getMTerm] getName] eq "CLK" } {
      incr registers
    }
  }
  if { $driver ne "NULL" && $registers > 0 && [regexp {^BUF} [[$driver getMaster] getName]] } {
    lappend leaves [list $net $driver [tree_root $net]]
  }
}

# Hang each macro clock pin on the nearest leaf of the tree it was taken from
foreach entry $::macro_clock_pins {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] - x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver leaf_root
    if { $leaf_root ne $root } {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr { abs($driver_x - $x) + abs($driver_y - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 821 "post_cts: no leaf of $root for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
}
puts "post_cts: [llength $::macro_clock_pins] macro clock pins hung on the register tree"

# Read the constraints again: port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(FDE_FLOW_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize and connect the new cells
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
