# Rows and well taps

# Cut the rows within a halo of each macro, drop the row pieces that are too short to carry a
# tap, and tap the rest. Without the minimum width, the short pieces between neighbouring macros
# would hold cells beyond the tap distance.
set rows_before [llength [[ord::get_db_block] getRows]]
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(FDE_MACRO_HALO) \
  -halo_width_y $::env(FDE_MACRO_HALO) \
  -row_min_width $::env(FDE_ROW_MIN_WIDTH)

# Report the rows
puts "tapcell: $rows_before rows before the cut, [llength [[ord::get_db_block] getRows]] after"
