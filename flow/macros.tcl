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
# of the strip. Each stands against a long edge with its pin edge toward the middle of the
# strip: the kit's pins are on the west edge, so R90 turns them south for the north row and R270
# turns them north for the south row.
set plan {
  ring      fakeregfile_64x64   input_stage.*            north 0.13
  forward   fakeregfile_32x46   forward_transform.*      north 0.27
  taps      fakeregfile_128x64  tap_multiply.*           north 0.41
  inverse   fakeregfile_32x46   inverse_transform.*      north 0.60
  spectra   fakeregfile_128x64  adapt.spectra.*          south 0.41
  gradient  fakeregfile_64x64   adapt.gradients.*        south 0.53
  training  fakeram7_256x32     adapt.error_unit.*       south 0.78
  error     fakeregfile_32x46   adapt.error_transform.*  south 0.92
}

set claimed {}
set east_end [dict create north "" south ""]
foreach {role master_name pattern edge centre} $plan {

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
  set length [expr { double([$master getHeight]) / $dbu }]
  set depth [expr { double([$master getWidth]) / $dbu }]
  set x [expr { $core_left + $centre * $core_width - $length / 2 }]
  if { [dict get $east_end $edge] ne "" } {
    set x [expr { max($x, [dict get $east_end $edge] + 2 * $halo) }]
  }
  set x [expr { $core_left + ceil(($x - $core_left) / $site_width - 1e-6) * $site_width }]

  # Stand it against its edge
  if { $edge eq "north" } {
    set y [expr { $core_top - $depth }]
    set orientation R90
  } else {
    set y $core_bottom
    set orientation R270
  }

  # Place through odb: place_macro checks the core against the unrotated outline, which a
  # rotated macro on the north edge then fails
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]

  # Shift it onto the routing grid. The rotated pins lie along the long side on M4, and the
  # router reaches them only where an M5 track crosses each pin and an M4 track runs through
  # it. The pins share one 48 nm grid, so aligning one aligns all. The shift in y is away
  # from the core edge.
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
  puts [format "macros: %-9s %-19s %-5s %-5s x %7.3f to %7.3f  %s" $role $master_name $edge \
    $orientation $x [expr { $x + $length }] [$inst getName]]
}

# Every macro of the netlist must have a place in the plan
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && [lsearch -exact $claimed $inst] < 0 } {
    utl::error FLW 803 "macros: [$inst getName] ([[$inst getMaster] getName]) has no place in the plan"
  }
}
