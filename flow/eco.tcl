# Fill and final timing of the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set block [ord::get_db_block]

# Open the columns under the supply stacks and fill every empty site
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
remove_fillers
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Write the database, then time it
# The write comes before extraction, which drops the router's patches from the wires.
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
set ::clock_tree_built 1
source $::env(FDE_FLOW_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
puts [format "eco: setup WNS %.1f ps at slow, hold WNS %.1f ps at fast" $setup $hold]
if { $setup < 0 || $hold < 0 } {
  utl::warn FLW 862 "eco: negative slack on the routed database"
}
