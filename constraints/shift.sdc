# Bossage-FDE scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Clock tree slew
set_max_transition -clock_path 75 [all_clocks]

# Mode
# Shift mode holds the scan enable high and opens both clock gates through their test enable.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM macros have a typical view only, so they get twice the cell derate.
set sram_views [get_lib_cells {*/fakeregfile_* */fakeram7_*}]
set_timing_derate -cell_delay -early 0.90 $sram_views
set_timing_derate -cell_delay -late 1.10 $sram_views

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# Compute domain ports and chains 0 to 6 (clk)
set compute [at_mean_arrival clk]
set compute_inputs [get_ports {in_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set compute_outputs [get_ports {out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$compute -min 0 $compute_inputs
set_input_delay {*}$compute -max 5000 $compute_inputs
set_output_delay {*}$compute -min 0 $compute_outputs
set_output_delay {*}$compute -max 5000 $compute_outputs

# APB ports and chain 7 (pclk)
set apb [at_mean_arrival pclk]
set apb_inputs [get_ports {apb_sel apb_enable apb_write apb_addr* apb_wdata* scan_in[7]}]
set apb_outputs [get_ports {apb_rdata* apb_ready apb_slverr irq scan_out[7]}]
set_input_delay {*}$apb -min 0 $apb_inputs
set_input_delay {*}$apb -max 5000 $apb_inputs
set_output_delay {*}$apb -min 0 $apb_outputs
set_output_delay {*}$apb -max 5000 $apb_outputs

# Reset pins
# rst_n and presetn are asynchronous and enter two-flop synchronizers. Each is given an
# arrival in its own clock so that a bound of one compute cycle applies in place of a budget.
# Their hold checks are cut.
set_input_delay {*}$compute 0 [get_ports rst_n]
set_input_delay {*}$apb 0 [get_ports presetn]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n presetn}] 941
set_false_path -hold -from [get_ports {rst_n presetn}]

# Crossings between clk and pclk
# The two clocks stay asynchronous during shift. Functional crossings keep the same bound as in
# functional mode, and no chain crosses between them.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] 941
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] 941
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
