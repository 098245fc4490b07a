# Bossage-FDE flow settings

# Design
export DESIGN_NAME = fde
export DESIGN_NICKNAME = fde
export PLATFORM = asap7
export VERILOG_FILES = $(filter-out rtl/fde_clock_gate.sv,$(sort $(wildcard rtl/*.sv))) flow/cells/fde_clock_gate.v
export SDC_FILE = constraints/flow.sdc
export FDE_FLOW_SDC = constraints/flow.sdc
export FDE_FUNC_SDC = constraints/func.sdc
export FDE_SHIFT_SDC = constraints/shift.sdc
export SKIP_REPORT_METRICS = 1

# Macros
FDE_MACROS = fakeregfile_64x64 fakeregfile_32x46 fakeregfile_128x64 fakeram7_256x32
export ADDITIONAL_LEFS = $(foreach macro,$(FDE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(FDE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# Corners and threshold voltages
# The first flavour gives the flops, ties, taps and clock buffers. Synthesis maps at the slow
# corner, and repair sees both.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = flow/parasitics.tcl

# Synthesis
# The stock full-adder map and Yosys' own ABC pass both slow the multiplier trees at this clock.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_CANONICALIZE_TCL = flow/synth_keep.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 941

# Floorplan
export FDE_UTILIZATION = 52
export FDE_ASPECT_RATIO = 5
export FDE_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = flow/outline.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl

# Macros, pins and rows
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export POST_MACRO_PLACE_TCL = flow/pins.tcl
export TAPCELL_TCL = flow/tapcell.tcl
export FDE_MACRO_HALO = 1.5
export FDE_ROW_MIN_WIDTH = 14

# flow/macros.tcl places every macro, so the stock macro placer only confirms that none is left.
# Its fit check ignores rotation, so it gets no halo.
export MACRO_PLACE_HALO = 0 0

# Power grid
# The M9 pitch must stay under the shortest macro (16.8 um) less one strap, so that both nets
# cross every macro. Within that, static analysis with the specified macro power gave a worst
# drop of 1.7% of the supply at 10.8 um, against 2.0% at 14.4 um.
export PDN_TCL = flow/pdn.tcl
export FDE_M9_WIDTH = 1.2
export FDE_M9_PITCH = 10.8
export FDE_M9_OFFSET = 3.6
export FDE_STACK_COLUMNS = 2
export FDE_RAIL_CUT_PITCH = 0.54
export POST_PDN_TCL = flow/stack_keepout.tcl
export FDE_M8_WIDTH = 1.2
export FDE_M8_PITCH = 2.7
export FDE_M5_WIDTH = 0.216
export FDE_M5_PITCH = 2.16

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = flow/connect_supplies.tcl

# Clock tree and ECO: settings kept apart, so that a change there reruns the flow
# from that stage only (flow/flow.mk)
include flow/cts.mk
include flow/eco.mk

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = flow/route_layers.tcl
