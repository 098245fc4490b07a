# Procedures shared by the two stages of the saturation status ECO (flow/eco1.tcl places,
# flow/eco1_route.tcl routes)

proc note { text } {
  puts "eco1: $text"
  puts $::eco_report $text
  flush $::eco_report
}

proc fail { text } {
  puts $::eco_report "FAIL: $text"
  close $::eco_report
  utl::error FLW 870 "eco1: $text"
}

# Note each net's pins and wires before the ECO
proc pin_list { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

proc wire_signature { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    return none
  }
  return "[$wire count]/[$wire length]"
}

# Fill cells of the flow
set fill_masters [dict create]
foreach name $::env(FILL_CELLS) {
  dict set fill_masters $name 1
}
proc is_fill { inst } {
  return [dict exists $::fill_masters [[$inst getMaster] getName]]
}

# Read a wire back op by op
proc wire_ops { wire } {
  set ops {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { 1 } {
    set op [$decoder next]
    switch $op {
      0 { lappend ops [list path [$decoder getLayer] [$decoder getWireType]] }
      1 { lappend ops [list junction [$decoder getJunctionValue]] }
      4 { lappend ops [list point {*}[$decoder getPoint]] }
      5 { lappend ops [list point_ext {*}[$decoder getPoint_ext]] }
      6 { lappend ops [list via [$decoder getVia]] }
      7 { lappend ops [list tech_via [$decoder getTechVia]] }
      8 {
        set index [$decoder getJunctionId]
        lappend ops [list rect {*}[lmap offset {0 1 2 3} { $wire getData [expr { $index + $offset }] }]]
      }
      9 { lappend ops [list iterm [$decoder getITerm]] }
      10 { lappend ops [list bterm [$decoder getBTerm]] }
      11 { lappend ops [list rule [$decoder getRule]] }
      12 { break }
      default { fail "wire of [[$wire getNet] getName] has opcode $op, which the ECO cannot copy" }
    }
  }
  return $ops
}

# Trace the scan chains of the start database from their scan_in buffers
proc location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}
