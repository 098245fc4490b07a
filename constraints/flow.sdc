# Bossage-FDE implementation constraints
source constraints/func.sdc

# Free the test pins
# The flow repairs against one SDC, so scan_en and test_mode are left free here. Shift paths
# through the flops' scan inputs are then timed and get hold repair. Sign-off holds both pins
# by case analysis in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Time the scan ports
# The chains start and end at these ports, so their paths are timed here as well, which gives
# the first and last flop of each chain hold repair. The paths to scan_out pass its gate once
# scan_en is free. The shift budgets would not fit the compute period, so the ports get none.
unset_path_exceptions -from [get_ports scan_in*]
set_input_delay {*}$compute 0 $compute_scan_in
set_input_delay {*}$apb 0 [get_ports {scan_in[7]}]
set_output_delay {*}$compute 0 $compute_scan_out
set_output_delay {*}$apb 0 [get_ports {scan_out[7]}]

# Hold margin at the SRAM inputs
# The SRAMs have a typical view only, so their input pins are repaired to a hold margin of 13 ps
# beyond the 8 ps uncertainty, as the specification derives. The margin is carried as hold
# uncertainty at their clock pins.
set sram_clock_pins {}
foreach sram [get_cells -filter "ref_name =~ fake*" *] {
  foreach pin_name {clk rclk wclk} {
    set pin [get_pins -quiet [get_full_name $sram]/$pin_name]
    if { $pin ne "" } {
      lappend sram_clock_pins $pin
    }
  }
}
set_clock_uncertainty -hold 21 $sram_clock_pins
