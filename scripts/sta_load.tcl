# Corner and mode of an own timing check

source $::env(PLATFORM_TCL)
set corner $::env(FDE_CHECK_CORNER)
set mode $::env(FDE_CHECK_MODE)
set prefix "$check: $corner $mode:"

proc fail { text } {
  puts "$::prefix FAIL: $text"
  exit 1
}

# Read the corner's libraries
# The flow loads only the slow and fast lists, so the typical one is taken from the platform.
set libraries [dict create SS $::env(SLOW_LIB_FILES) FF $::env(FAST_LIB_FILES) \
  TT [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]]
if { ![dict exists $libraries $corner] } {
  fail "no corner $corner (SS, TT or FF)"
}
puts "$prefix reading [llength [dict get $libraries $corner]] Liberty files"
define_corners $corner
foreach library [dict get $libraries $corner] {
  read_liberty -corner $corner $library
}

# Read the database and the extracted parasitics
puts "$prefix reading $::env(FDE_CHECK_ODB)"
read_db $::env(FDE_CHECK_ODB)
puts "$prefix parasitics read from $::env(FDE_CHECK_SPEF)"
read_spef -corner $corner $::env(FDE_CHECK_SPEF)

# Read the mode's constraints against the built tree
set sdc [dict get [dict create func $::env(FDE_FUNC_SDC) shift $::env(FDE_SHIFT_SDC)] $mode]
puts "$prefix constraints $sdc"
set ::clock_tree_built 1
source $sdc
if { $::env(FDE_CHECK_SDC) ne "" } {
  puts "$prefix constraints $::env(FDE_CHECK_SDC) on top"
  source $::env(FDE_CHECK_SDC)
}
set_propagated_clock [all_clocks]
