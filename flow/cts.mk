# Bossage-FDE clock tree settings, read by flow/config.mk

# Clock tree
# The flow repairs timing after the tree itself, once the SDC has been read again against the
# built tree. Hold is repaired with a margin for the routed parasitics.
export PRE_CTS_TCL = flow/cts.tcl
export POST_CTS_TCL = flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# The tree builder's own clustering (by buffer load) is kept: fixed clusters of 20 sinks and
# 25 um gave half as many leaves and a worse leaf slew. The one leaf that broke the clock slew
# limit was loaded with macro clock pins, which now get buffers of their own (flow/post_cts.tcl).
# The routed hold slack came out 6 to 8 ps under the margin repaired to at 10 ps.
export HOLD_SLACK_MARGIN = 15

# Clock-path slew target for the clock drivers after the tree, below the constraints' 75 ps
export FDE_CLOCK_SLEW_TARGET = 60
