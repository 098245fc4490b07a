# ECO cells against the supply stack columns
#
# Usage: openroad -exit -no_init scripts/check_eco_columns.tcl, with FDE_CHECK_ODB set to the
# ECO's database. FDE_CHECK_DAMAGE=1 first moves one ECO cell onto a column, as a bad input.

proc fail { text } {
  puts "check_eco_columns: FAIL: $text"
  exit 1
}

if { ![info exists ::env(FDE_CHECK_ODB)] || ![file exists $::env(FDE_CHECK_ODB)] } {
  fail "no database given in FDE_CHECK_ODB"
}
read_db $::env(FDE_CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Columns: the supply stacks' M2 to M3 vias, one site wider on each side
set columns {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    fail "supply net $net_name is missing"
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        continue
      }
      set via [$sbox getTechVia]
      if { $via eq "NULL" } {
        set via [$sbox getBlockVia]
      }
      if { [[$via getBottomLayer] getName] eq "M2" } {
        lappend columns [list [expr { [$sbox xMin] - $site_width }] [expr { [$sbox xMax] + $site_width }]]
      }
    }
  }
}
set columns [lsort -unique $columns]
if { [llength $columns] == 0 } {
  fail "no supply stack columns found"
}
puts "check_eco_columns: [llength $columns] stack columns"

# ECO cells: every instance that the ECO added carries eco1 in its name
set cells {}
foreach inst [$block getInsts] {
  if { [string match -nocase *eco1* [$inst getName]] } {
    lappend cells $inst
  }
}
if { [llength $cells] == 0 } {
  fail "the database has no ECO cells"
}
puts "check_eco_columns: [llength $cells] ECO cells"

# Move one ECO cell onto the first column, for the bad input
if { [info exists ::env(FDE_CHECK_DAMAGE)] && $::env(FDE_CHECK_DAMAGE) } {
  set inst [lindex $cells 0]
  $inst setLocation [lindex $columns 0 0] [[$inst getBBox] yMin]
  puts "check_eco_columns: bad input: [$inst getName] moved onto the column at x [expr { double([lindex $columns 0 0]) / $dbu }]"
}

# Check each cell against each column
set overlaps 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach column $columns {
    lassign $column lo hi
    if { [$box xMin] < $hi && [$box xMax] > $lo } {
      puts [format "check_eco_columns: %s (%s) at x %.3f to %.3f overlaps the column at x %.3f to %.3f" \
        [$inst getName] [[$inst getMaster] getName] [expr { double([$box xMin]) / $dbu }] \
        [expr { double([$box xMax]) / $dbu }] [expr { double($lo) / $dbu }] [expr { double($hi) / $dbu }]]
      incr overlaps
    }
  }
}
if { $overlaps > 0 } {
  fail "$overlaps ECO cells overlap a supply stack column"
}
puts "check_eco_columns: PASS: no ECO cell overlaps a supply stack column"
