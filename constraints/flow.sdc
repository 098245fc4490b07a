# Bossage-FDE implementation constraints
source constraints/func.sdc

# Free the test pins
# The flow repairs one SDC, so scan_en and test_mode are left free here. The scan inputs then
# join the timing graph and shift paths get hold repair. Sign-off holds both pins in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Hold on the scan ports
# The chains start and end at these ports, so their hold is repaired as in shift mode. Setup
# there is left to shift.sdc, since the compute clock is not the shift clock.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
set compute_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set compute_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$compute -min 0 $compute_scan_in
set_output_delay {*}$compute -min 0 $compute_scan_out
set_input_delay {*}$apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]
