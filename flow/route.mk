# Bossage-FDE detailed routing settings, read by flow/config.mk

# Detailed routing
# Iterations 0 to 7 take the markers to a few dozen, and the stubborn-tile pass after them ran
# past 46 GB at 8 threads. The router stops before it, at its limit of 7. The markers left sit
# where pin vias meet supply via stacks, and the ECO stage clears those stacks (flow/eco.tcl);
# ripping up and rerouting the marked nets put every marker back in place.
export DETAILED_ROUTE_END_ITERATION = 7
