# Register keep
# Replicated registers carry equal logic by design, so opt_merge would fold them back into one
# driver. Mark every flip-flop keep right after proc to hold the replicas apart.
yosys proc
yosys setattr -set keep 1 t:\$*dff*
yosys select -count t:\$*dff*
