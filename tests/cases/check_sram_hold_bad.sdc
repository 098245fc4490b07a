# Hold margin short at the SRAM inputs

# Hold uncertainty of 68 ps at every SRAM clock pin takes 60 ps off the hold slack of every SRAM
# input.
set_clock_uncertainty -hold 68 [get_pins -of_objects [get_cells -filter "ref_name =~ fake*" *] -filter "name =~ *clk"]
