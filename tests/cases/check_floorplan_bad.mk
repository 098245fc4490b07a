# Floorplan check failing case

# Utilization and the top signal layer are off target, and the keep-out is missing.
export FDE_UTILIZATION = 60
export FDE_ASPECT_RATIO = 5
export FDE_MACRO_HALO = 0
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M9
