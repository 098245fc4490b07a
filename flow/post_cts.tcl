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

# Give each macro a clock buffer of its own, beside the leaf buffer nearest to its clock pins: driven
# from that leaf buffer's input, it sits at the same depth of the tree without loading the leaf
set macro_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set macro_pins [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry iterm root
  dict lappend macro_pins [list [$iterm getInst] $root] $iterm
}
set core [$block getCoreArea]
set index 0
dict for {key iterms} $macro_pins {
  lassign $key macro root
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr { $x / [llength $iterms] }]
  set y [expr { $y / [llength $iterms] }]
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
      set best $driver
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 821 "post_cts: no leaf of $root for [$macro getName]"
  }
  set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best getFirstInput] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm connect $net
  }
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - [$macro_buffer getWidth]) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - [$macro_buffer getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "post_cts: clkbuf_macro_$index drives [llength $iterms] clock pins of [$macro getName], beside [$best getName]"
  incr index
}

# Buffer each clock port at its pin
# The tree builder puts a clock's first buffer near the middle of its sinks, so the port's
# driver had to carry the wire from the pin, and the first buffer saw a slew of 100 to 190 ps at
# SS. Moving that buffer to the pin left it a star of long wires to the next level. A buffer at
# the pin drives the wire to the tree instead.
set port_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
foreach port_name {clk pclk} {
  set bterm [$block findBTerm $port_name]
  set port_net [$bterm getNet]
  set tree_net [odb::dbNet_create $block "clknet_port_$port_name"]
  $tree_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $tree_net
  }
  set buffer [odb::dbInst_create $block $port_buffer "clkbuf_port_$port_name"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $tree_net
  set box [$bterm getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "post_cts: clkbuf_port_$port_name drives the $port_name tree from its pin"
}

# Legalize the macro and port clock buffers, so that each stands in a row before the rail ends
# are looked at
detailed_placement

# Keep clock buffers off the ends of the rails. A rail between a row's end and the first M9 strap
# of its net is fed from one side only, and a clock buffer there (tens of microamperes, every
# cycle) gave the worst drop of the block. A buffer further than a quarter of the strap pitch
# from that strap is moved just past it, clear of the via stack under the strap; detailed
# placement then legalizes it.
proc strap_centres { block net_name } {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getName] eq "M9" } {
        lappend centres [expr { ([$box xMin] + [$box xMax]) / 2 }]
      }
    }
  }
  return [lsort -integer -unique $centres]
}
set straps [list [strap_centres $block VDD] [strap_centres $block VSS]]
set reach [expr { round($::env(FDE_M9_PITCH) / 4 * [$block getDbUnitsPerMicron]) }]
set clear [expr { round(($::env(FDE_M9_WIDTH) / 2 + 0.1) * [$block getDbUnitsPerMicron]) }]
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set moved 0
foreach inst [$block getInsts] {
  if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
    continue
  }
  set clock_driver 0
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      set clock_driver 1
    }
  }
  if { !$clock_driver } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set half [expr { [$box getDX] / 2 }]
  set target $x
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if { $y < $y0 || $y >= $y1 || $x < $x0 || $x > $x1 } {
      continue
    }
    foreach centres $straps {
      set inside {}
      foreach centre $centres {
        if { $centre >= $x0 && $centre <= $x1 } {
          lappend inside $centre
        }
      }
      if { [llength $inside] == 0 } {
        continue
      }
      set first [lindex $inside 0]
      set last [lindex $inside end]
      if { $x < $first - $reach } {
        set target [expr { max($target, $first + $clear + $half) }]
      } elseif { $x > $last + $reach } {
        set target [expr { min($target, $last - $clear - $half) }]
      }
    }
  }
  if { $target != $x } {
    $inst setLocation [expr { [$box xMin] + $target - $x }] [$box yMin]
    incr moved
  }
}
puts "post_cts: $moved clock buffers moved off one-sided rail ends"

# Read the constraints again: port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
source $::env(FDE_FLOW_SDC)
estimate_parasitics -placement

# Upsize the drivers of clock pins over the slew target
# The tree builder sizes its buffers against the Liberty limits, not against the constraints'
# clock-path limit, and some of its buffers and the clock gates gave 100 to 120 ps at SS. The
# target sits below the limit to leave room for the routed wires.
set sizes [list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}]
for { set round 1 } { $round <= 4 } { incr round } {
  set drivers [dict create]
  set over 0
  foreach pin [get_pins -hierarchical *] {
    if { ![sta::is_clock $pin] || [get_property $pin direction] ne "input" ||
         [get_property $pin slew_max] <= $::env(FDE_CLOCK_SLEW_TARGET) } {
      continue
    }
    incr over
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set resized 0
  foreach name [dict keys $drivers] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 822 "post_cts: no instance $name"
    }
    set master [[$inst getMaster] getName]
    foreach list $sizes {
      set index [lsearch $list $master]
      if { $index >= 0 && $index < [llength $list] - 1 } {
        $inst swapMaster [[ord::get_db] findMaster [lindex $list [expr { $index + 1 }]]]
        incr resized
      }
    }
  }
  puts "post_cts: round $round, $over clock pins over $::env(FDE_CLOCK_SLEW_TARGET) ps, $resized drivers upsized"
  if { $resized == 0 } {
    break
  }
  estimate_parasitics -placement
}

# Repair setup and hold, then legalize and connect the new cells
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
