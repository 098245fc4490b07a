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
# scan_en is free.
unset_path_exceptions -from [get_ports scan_in*]
