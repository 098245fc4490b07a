# Extraction of a written database

# Extraction reorders the wires of the database that it reads, which drops the router's patches,
# so the routing session hands this session a copy.
read_db $::env(FDE_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FDE_EXTRACT_SPEF)
