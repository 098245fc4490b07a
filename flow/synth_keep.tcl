# Register keep

# Drop the assertions and the registers that only they read, which would otherwise be kept as
# dead flops. Replicated registers carry equal logic by design, so opt_merge would fold them
# back into one driver: mark every remaining flip-flop keep right after proc.
yosys proc
yosys chformal -remove
yosys opt_clean
yosys setattr -set keep 1 t:\$*dff*
yosys select -count t:\$*dff*
