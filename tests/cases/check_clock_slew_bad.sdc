# Clock slew limit below the tree

# A limit of 20 ps is under the slew at the clock buffers' inputs at every corner.
set_max_transition -clock_path 20 [all_clocks]
