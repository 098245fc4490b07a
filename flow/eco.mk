# Bossage-FDE ECO settings, read by flow/config.mk

# Timing repair on the routed database
# Setup and hold are repaired to these margins against the flow constraints, whose hold
# uncertainty at the SRAM clock pins already carries the SRAM margin.
export FDE_ECO_SETUP_MARGIN = 5
export FDE_ECO_HOLD_MARGIN = 3

# The repair runs in the detailed routing session, after the router
export POST_DETAIL_ROUTE_TCL = flow/route_eco.tcl
