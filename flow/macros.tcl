# Macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]
set core_width [expr { $core_right - $core_left }]
set site_width [expr { double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu }]
set halo $::env(FDE_MACRO_HALO)

# The track of a layer nearest to a coordinate in dbu, in either direction (0), or at or above
# (1), or at or below (-1) it
proc nearest_track { layer axis coordinate direction } {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set tracks [expr { $axis eq "x" ? [$grid getGridX] : [$grid getGridY] }]
  set best ""
  foreach track $tracks {
    set offset [expr { $track - $coordinate }]
    if { $direction * $offset < 0 } {
      continue
    }
    if { $best eq "" || abs($offset) < abs($best - $coordinate) } {
      set best $track
    }
  }
  return $best
}

# Macros from west to east along the sample path, with the centre each would take as a fraction
# of the strip and the edge its pins face. The kit's pins are on the west edge. Every macro
# stands upright against its long edge (R0 for pins west, MY for pins east), facing the unit
# that drives its address. Turned along the edge, the pins lie 48 nm apart on M4 and each needs
# its own via to M5, whose pads break M4 spacing against each other and, for the first read data
# pin of the 128x64 and 256x32 macros, against the macro's own VSS strip. The upright taps and
# spectra take alternate rows, so that at any point along the strip half of its height is free.
set plan {
  ring      fakeregfile_64x64   input_stage.*            north 0.13 east
  forward   fakeregfile_32x46   forward_transform.*      north 0.27 west
  spectra   fakeregfile_128x64  adapt.spectra.*          south 0.385 west
  taps      fakeregfile_128x64  tap_multiply.*           north 0.435 west
  gradient  fakeregfile_64x64   adapt.gradients.*        south 0.53 west
  inverse   fakeregfile_32x46   inverse_transform.*      north 0.60 west
  training  fakeram7_256x32     adapt.error_unit.*       south 0.78 west
  error     fakeregfile_32x46   adapt.error_transform.*  south 0.92 east
}
set claimed {}
set east_end [dict create north "" south ""]
foreach {role master_name pattern edge centre facing} $plan {

  # Find the macro by its master and the unit that owns it
  set found {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 801 "macros: $role needs one $master_name matching $pattern, found [llength $found]"
  }
  set inst [lindex $found 0]
  lappend claimed $inst

  # Centre it on its share of the strip, or push it east of its neighbour's halo
  set master [$inst getMaster]
  set upright [expr { $facing ne "middle" }]
  if { $upright } {
    set length [expr { double([$master getWidth]) / $dbu }]
    set depth [expr { double([$master getHeight]) / $dbu }]
  } else {
    set length [expr { double([$master getHeight]) / $dbu }]
    set depth [expr { double([$master getWidth]) / $dbu }]
  }
  set x [expr { $core_left + $centre * $core_width - $length / 2 }]
  if { [dict get $east_end $edge] ne "" } {
    set x [expr { max($x, [dict get $east_end $edge] + 2 * $halo) }]
  }
  set x [expr { $core_left + ceil(($x - $core_left) / $site_width - 1e-6) * $site_width }]

  # Centre an upright macro between two neighbouring M9 straps, one of each net, since its own
  # M8 straps are too short to be sure of reaching both otherwise
  if { $upright } {
    set strap_step [expr { $::env(FDE_M9_PITCH) / 2.0 }]
    set first_gap [expr { $core_left + $::env(FDE_M9_OFFSET) + $strap_step / 2 }]
    set gap [expr { $first_gap + round(($x + $length / 2 - $first_gap) / $strap_step) * $strap_step }]
    set x [expr { $gap - $length / 2 }]
  }

  # Stand it against its edge
  if { $edge eq "north" } {
    set y [expr { $core_top - $depth }]
  } else {
    set y $core_bottom
  }
  set orientation [dict get {north,middle R90 south,middle R270 north,west R0 south,west R0
    north,east MY south,east MY} $edge,$facing]

  # Place through odb: place_macro checks the core against the unrotated outline, which a
  # rotated macro on the north edge then fails
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]

  # Shift it onto the routing grid. The pins are on M4, and the router reaches them only where
  # an M5 track crosses each pin and an M4 track runs through it. The pins share one 48 nm
  # grid, so aligning one aligns all. The shift in y is away from the core edge.
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} } {
      set pin [$iterm getBBox]
      break
    }
  }
  set pin_x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set pin_y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set shift_x [expr { [nearest_track M5 x $pin_x 0] - $pin_x }]
  set shift_y [expr { [nearest_track M4 y $pin_y [expr { $edge eq "north" ? -1 : 1 }]] - $pin_y }]
  lassign [$inst getLocation] location_x location_y
  $inst setLocation [expr { $location_x + $shift_x }] [expr { $location_y + $shift_y }]
  $inst setPlacementStatus LOCKED
  set x [expr { double([[$inst getBBox] xMin]) / $dbu }]
  if { $x + $length > $core_right } {
    utl::error FLW 802 "macros: $role at x $x runs past the core"
  }
  dict set east_end $edge [expr { $x + $length }]
  puts [format "macros: %-9s %-19s %-5s %-5s pins %-6s x %7.3f to %7.3f  %s" $role $master_name \
    $edge $orientation $facing $x [expr { $x + $length }] [$inst getName]]
}

# Macros on opposite edges must leave a channel between them
set placed {}
foreach inst $claimed {
  set box [$inst getBBox]
  foreach other $placed {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] + 2 * $halo * $dbu && [$other_box xMin] < [$box xMax] + 2 * $halo * $dbu &&
         [$box yMin] < [$other_box yMax] + 2 * $halo * $dbu && [$other_box yMin] < [$box yMax] + 2 * $halo * $dbu } {
      utl::error FLW 804 "macros: [$inst getName] and [$other getName] are closer than two keep-outs"
    }
  }
  lappend placed $inst
}

# Every macro of the netlist must have a place in the plan
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [lsearch -exact $claimed $inst] < 0 } {
    utl::error FLW 803 "macros: [$inst getName] ([[$inst getMaster] getName]) has no place in the plan"
  }
}
