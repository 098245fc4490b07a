# Keep-out under the supply via stacks

# Each M9 strap joins the rails of its net through a via stack at every crossing, and the stack's
# M3 pad covers the M3 tracks beside it. A cell pin under or next to a stack can then only be
# reached by a pin via whose own M3 pad breaks the spacing to the stack's pad, which the router
# cannot clear. So no cell stands there: each column of stacks gets a placement blockage over the
# core's height, as wide as the stacks' pads and one site more on each side. The columns stay
# empty through placement, the tree, routing and the ECO; flow/eco.tcl then takes the blockages
# out and fills the columns with fill cells, which have no pins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set margin $site_width

# The stacks' lowest vias, from the M2 rails to M3, give each column's extent
set columns {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      set via [$sbox getTechVia]
      if { $via eq "NULL" } {
        set via [$sbox getBlockVia]
      }
      if { [[$via getBottomLayer] getName] ne "M2" } {
        continue
      }
      lappend columns [list [$sbox xMin] [$sbox xMax]]
    }
  }
}
if { [llength $columns] == 0 } {
  utl::error FLW 850 "stack_keepout: no M2 to M3 supply vias found"
}

# Widen each column by the margin, snap it out to the site grid, and merge those that overlap
set x0 [$core xMin]
set spans {}
foreach column [lsort -unique $columns] {
  lassign $column xmin xmax
  set lo [expr { $x0 + int(floor(double($xmin - $margin - $x0) / $site_width)) * $site_width }]
  set hi [expr { $x0 + int(ceil(double($xmax + $margin - $x0) / $site_width)) * $site_width }]
  lappend spans [list [expr { max($lo, $x0) }] [expr { min($hi, [$core xMax]) }]]
}
set merged {}
foreach span [lsort -integer -index 0 $spans] {
  lassign $span lo hi
  if { [llength $merged] > 0 && $lo <= [lindex $merged end 1] } {
    lset merged end 1 [expr { max($hi, [lindex $merged end 1]) }]
  } else {
    lappend merged $span
  }
}

# Find the fixed cells (taps) that stand in the columns already
set fixed {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "FIRM" || [$inst getPlacementStatus] eq "LOCKED" ||
       ([$inst getPlacementStatus] eq "FIXED" && ![[$inst getMaster] isBlock]) } {
    set box [$inst getBBox]
    lappend fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Block each column over the core's height, around the fixed cells in it
set count 0
set width 0
foreach span $merged {
  lassign $span lo hi
  set bands {}
  foreach box $fixed {
    lassign $box fx0 fy0 fx1 fy1
    if { $fx1 > $lo && $fx0 < $hi } {
      lappend bands $box
    }
  }
  set y [$core yMin]
  foreach box [lsort -integer -index 1 $bands] {
    lassign $box fx0 fy0 fx1 fy1
    if { $fy0 > $y } {
      odb::dbBlockage_create $block $lo $y $hi $fy0
      incr count
    }
    if { $fx0 > $lo } {
      odb::dbBlockage_create $block $lo $fy0 $fx0 $fy1
      incr count
    }
    if { $fx1 < $hi } {
      odb::dbBlockage_create $block $fx1 $fy0 $hi $fy1
      incr count
    }
    set y [expr { max($y, $fy1) }]
  }
  if { $y < [$core yMax] } {
    odb::dbBlockage_create $block $lo $y $hi [$core yMax]
    incr count
  }
  incr width [expr { $hi - $lo }]
}
puts [format "stack_keepout: %d columns in %d blockages, %.3f um wide in all, %.1f%% of the core's width" \
  [llength $merged] $count [expr { double($width) / $dbu }] \
  [expr { 100.0 * $width / ([$core xMax] - $x0) }]]
