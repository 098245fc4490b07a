# Hand-off views

source $::env(SCRIPTS_DIR)/util.tcl
set views $::env(FDE_VIEWS_DIR)
file mkdir $views

# Load the final layout at one corner only
# With several corners loaded, the fast view takes the slow clock-to-output and hides hold misses
# at the next level up, so each corner gets a session of its own.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# Read the functional constraints without the port drivers
# write_timing_model would count the driving cell into every arc of the model.
set ::clock_tree_built 1
source $::env(FDE_FUNC_SDC)
set_drive 0 [all_inputs]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Write the timing model of this corner
# The platform's Liberty script unsets a global named corner, so the name is taken only here.
set view_corner $::env(CORNERS)
set name [dict get {slow ss fast ff} $view_corner]
write_timing_model -library_name fde_$name $views/fde_$name.lib
puts "views: wrote $views/fde_$name.lib"

# Write the corner-free views once, with the slow session
if { $view_corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/fde.lef
  write_verilog $views/fde.v
  file copy -force $::env(RESULTS_DIR)/6_final.spef $views/fde.spef
  file copy -force $::env(RESULTS_DIR)/6_final.gds $views/fde.gds
  file copy -force $::env(FDE_FUNC_SDC) $views/fde_func.sdc
  file copy -force $::env(FDE_SHIFT_SDC) $views/fde_shift.sdc
  puts "views: wrote fde.lef, fde.v, fde.spef, fde.gds and the mode constraints in $views"
}
