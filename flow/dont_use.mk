# Bossage-FDE cells kept out of the flow, read by flow/flow.mk

# The platform overwrites DONT_USE_CELLS, so the full list goes on the command line. DFFHQx4 has
# no scan twin, and the design has no use for negative-edge flops.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQ*_ASAP7*
