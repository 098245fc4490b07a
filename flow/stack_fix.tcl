# Supply via stacks beside pin vias

# A pin under an M9 strap may only be reachable by a via whose M3 pad lands too close to the M3
# pad of the supply stack on the rail next to it. The router leaves a spacing or short marker
# there and cannot clear it by rerouting. The stack at that crossing is taken out, and the rail
# is fed by the stacks on the straps to either side.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc read_markers { report } {
  set markers {}
  set stream [open $report]
  set type ""
  set sources {}
  foreach line [split [read $stream] \n] {
    if { [regexp {violation type: (.*)} $line - type] } {
      set sources {}
    } elseif { [regexp {srcs: (.*)} $line - text] } {
      set sources [regexp -all -inline {net:\S+} $text]
    } elseif { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                  $line - x0 y0 x1 y1 layer] } {
      lappend markers [list [string trim $type] $sources $x0 $y0 $x1 $y1 $layer]
    }
  }
  close $stream
  return $markers
}

proc via_bottom { sbox } {
  set via [$sbox getTechVia]
  if { $via eq "NULL" } {
    set via [$sbox getBlockVia]
  }
  return [[$via getBottomLayer] getName]
}

# Read the router's last markers
# A fresh drt::check_drc of the whole block ran out of memory at 47 GB, so the markers come from
# the last routing pass. The sign-off routing check judges the result.
set check_report $::fde_marker_report
set markers [read_markers $check_report]
puts "stack_fix: [llength $markers] markers in $check_report"

# Find the stack that each supply marker touches
set margin [expr { round(0.02 * $dbu) }]
set stacks [dict create]
foreach marker $markers {
  lassign $marker type sources x0 y0 x1 y1 layer
  set supply ""
  foreach source $sources {
    if { $source in {net:VDD net:VSS} } {
      set supply [string range $source 4 end]
    }
  }
  if { $supply eq "" || $layer ni {M2 M3} } {
    continue
  }
  set box [list [expr { round($x0 * $dbu) - $margin }] [expr { round($y0 * $dbu) - $margin }] \
    [expr { round($x1 * $dbu) + $margin }] [expr { round($y1 * $dbu) + $margin }]]
  foreach swire [[$block findNet $supply] getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] || [via_bottom $sbox] ni {M2 M3} } {
        continue
      }
      if { [$sbox xMin] <= [lindex $box 2] && [lindex $box 0] <= [$sbox xMax] &&
           [$sbox yMin] <= [lindex $box 3] && [lindex $box 1] <= [$sbox yMax] } {
        set center_x [expr { ([$sbox xMin] + [$sbox xMax]) / 2 }]
        set center_y [expr { ([$sbox yMin] + [$sbox yMax]) / 2 }]
        dict set stacks [list $supply $center_x $center_y] 1
      }
    }
  }
}

# Take out every via and landing pad of each such stack
set tolerance [expr { round(0.06 * $dbu) }]
set removed 0
foreach key [dict keys $stacks] {
  lassign $key supply center_x center_y
  foreach swire [[$block findNet $supply] getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        if { [via_bottom $sbox] eq "M1" } {
          continue
        }
      } elseif { [[$sbox getTechLayer] getName] in {M1 M2 M9} || [$sbox getDX] > $dbu ||
                 [$sbox getDY] > $dbu } {
        continue
      }
      set x [expr { ([$sbox xMin] + [$sbox xMax]) / 2 }]
      set y [expr { ([$sbox yMin] + [$sbox yMax]) / 2 }]
      if { abs($x - $center_x) <= $tolerance && abs($y - $center_y) <= $tolerance } {
        odb::dbSBox_destroy $sbox
        incr removed
      }
    }
  }
  puts [format "stack_fix: %s stack at (%.3f, %.3f) taken out" $supply \
    [expr { double($center_x) / $dbu }] [expr { double($center_y) / $dbu }]]
}
puts "stack_fix: [dict size $stacks] stacks, $removed vias and pads taken out"
