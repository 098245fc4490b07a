# Release 1.2 flow settings: release 1.1's, on the patched copy of the RTL

include flow/config.mk

export VERILOG_FILES = $(filter-out build/eco/src/rtl/fde_clock_gate.sv,$(sort $(wildcard build/eco/src/rtl/*.sv))) \
	flow/cells/fde_clock_gate.v
