# Pin placement

set block [ord::get_db_block]

# Ports by name pattern, bus bits in index order
proc ports_matching { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread pins evenly over a stretch of one edge, given as fractions of its length from the
# south or west end, each on the nearest track of its layer at the die boundary
proc spread { names edge from to } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set layer [expr { $edge eq "west" ? "M4" : "M5" }]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set tracks [expr { $edge eq "west" ? [$grid getGridY] : [$grid getGridX] }]
  set span [expr { $edge eq "west" ? [$die dy] : [$die dx] }]
  set count [llength $names]
  if { $count == 0 } {
    utl::error FLW 811 "pins: nothing to place on the $edge edge"
  }
  set index 0
  foreach name $names {
    set target [expr { $span * ($from + ($to - $from) * ($index + 0.5) / $count) }]
    set nearest [lindex $tracks 0]
    foreach track $tracks {
      if { abs($track - $target) < abs($nearest - $target) } {
        set nearest $track
      }
    }
    set along [expr { double($nearest) / $dbu }]
    switch $edge {
      south { set location [list $along 0.12] }
      north { set location [list $along [expr { double([$die yMax]) / $dbu - 0.12 }]] }
      west { set location [list 0.12 $along] }
    }
    set size [expr { $edge eq "west" ? {0.240 0.024} : {0.024 0.240} }]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
  puts "pins: $count on the $edge edge from [expr { round($from * 100) }]% to [expr { round($to * 100) }]%"
}

# Capture block, south edge west third
spread [ports_matching {in_*}] south 0.0 0.333

# Compute clock, south edge middle
spread [ports_matching {clk}] south 0.49 0.51

# Channelizer, north edge east third
spread [ports_matching {out_*}] north 0.667 1.0

# Test, resets and APB, west edge from south to north
set west [concat \
  [ports_matching {test_mode scan_en}] \
  [ports_matching {scan_in*}] \
  [ports_matching {scan_out*}] \
  [ports_matching {rst_n presetn pclk}] \
  [ports_matching {apb_* irq}]]
spread $west west 0.03 0.97

# Every port must have a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if { [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED} } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  utl::error FLW 812 "pins: no place for [join $unplaced {, }]"
}
