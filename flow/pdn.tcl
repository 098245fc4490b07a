# Power grid

# Connect supply pins
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2 and upright M9 straps, joined by via stacks at each crossing. The stacks
# are held to a few cuts across, so that they block few M3 to M7 tracks under the strap, and
# flow/stack_keepout.tcl keeps cells out from under them. Cuts are set 114 nm apart on every
# level: pdngen's own spacing breaks the V6 spacing rule and, on V8, the GDS check of wires.
# The M1 and M2 rails lie one on the other. At pdngen's own pitch they were joined by 2.1
# million V1 cuts, more than every other supply and signal via of the block together, which the
# router holds in every window that it works on; one cut every 0.54 um leaves a rail's current
# a path of at most 0.27 um on M1.
set m9_pitch $::env(FDE_M9_PITCH)
set m9_width $::env(FDE_M9_WIDTH)
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch \
  -spacing [expr { $m9_pitch / 2 - $m9_width }] -offset $::env(FDE_M9_OFFSET)
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch $::env(FDE_RAIL_CUT_PITCH)
add_pdn_connect -grid core -layers {M2 M9} -max_columns $::env(FDE_STACK_COLUMNS) -cut_pitch 0.114

# Turned macros
# The turned macros carry their supply on upright M4 stripes. Horizontal M8 straps cross them
# and meet the M9 straps above, which the M9 pitch brings over every macro.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macro_masters [lsort -unique $macro_masters]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters \
  -orient {R90 R270} -halo [lrepeat 4 $::env(FDE_MACRO_HALO)]
add_pdn_stripe -grid macros -layer M8 -width $::env(FDE_M8_WIDTH) -pitch $::env(FDE_M8_PITCH) \
  -spacing [expr { $::env(FDE_M8_PITCH) / 2 - $::env(FDE_M8_WIDTH) }] -offset 0.6
add_pdn_connect -grid macros -layers {M4 M8}
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

# Upright macros
# Their M4 stripes run east to west, so upright M5 straps cross them, and M8 straps across the
# macro and its keep-out join the M5 straps to the two M9 straps over the macro. The M5 to M8
# stacks are held to four rows of cuts: sized to the 1.2 um M8 strap, their M6 pads broke the
# deck's 640 nm maximum M6 width.
define_pdn_grid -name upright_macros -voltage_domains CORE -macro -cells $macro_masters \
  -orient {R0 MY} -halo [lrepeat 4 $::env(FDE_MACRO_HALO)]
add_pdn_stripe -grid upright_macros -layer M5 -width $::env(FDE_M5_WIDTH) -pitch $::env(FDE_M5_PITCH) \
  -spacing [expr { $::env(FDE_M5_PITCH) / 2 - $::env(FDE_M5_WIDTH) }] -offset 0.6
add_pdn_stripe -grid upright_macros -layer M8 -width $::env(FDE_M8_WIDTH) -pitch $::env(FDE_M8_PITCH) \
  -spacing [expr { $::env(FDE_M8_PITCH) / 2 - $::env(FDE_M8_WIDTH) }] -offset 0.6 -extend_to_boundary
add_pdn_connect -grid upright_macros -layers {M4 M5}
add_pdn_connect -grid upright_macros -layers {M5 M8} -cut_pitch 0.114 -max_rows 4
add_pdn_connect -grid upright_macros -layers {M8 M9} -cut_pitch 0.114
