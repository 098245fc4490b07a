# Bossage-FDE physical flow

FLOW_VARIANT ?= base
FLOW_THREADS ?= 8
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/fde/$(FLOW_VARIANT)
FLOW_STAMPS := $(FLOW_WORK)/stamps/$(FLOW_VARIANT)
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/fde/$(FLOW_VARIANT)

include flow/dont_use.mk

ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	OPENROAD_EXE=$(shell command -v openroad) OPENSTA_EXE=$(shell command -v sta) \
	YOSYS_EXE=$(shell command -v yosys)

# Report a stage in one mode: FLOW_REPORT,STAGE,MODE,STRICT. A strict report that fails removes
# the stage's database, so that make runs the stage again.
FLOW_REPORT = $(ORFS) run RUN_SCRIPT=flow/report.tcl FDE_STAGE=$(1) FDE_MODE=$(2) FDE_STRICT=$(3) \
	RUN_LOG_NAME_STEM=report_$(1)_$(2) || { rm -f $@; false; }

# Stage inputs
FLOW_SETTINGS := flow/config.mk
SYNTH_INPUTS = $(FLOW_SETTINGS) flow/dont_use.mk $(sort $(wildcard rtl/*.sv)) $(wildcard flow/cells/*.v) \
	flow/synth_keep.tcl
SDC_INPUTS = $(FLOW_SETTINGS) $(wildcard constraints/*.sdc)
OUTLINE_INPUTS = $(FLOW_SETTINGS) flow/outline.tcl flow/scan_swap.tcl
MACRO_INPUTS = $(FLOW_SETTINGS) flow/macros.tcl flow/pins.tcl
TAPCELL_INPUTS = $(FLOW_SETTINGS) flow/tapcell.tcl
PDN_INPUTS = $(FLOW_SETTINGS) flow/pdn.tcl flow/stack_keepout.tcl
PLACE_INPUTS = $(FLOW_SETTINGS) flow/scan_stitch.tcl flow/connect_supplies.tcl
CTS_INPUTS = $(FLOW_SETTINGS) flow/cts.mk flow/cts.tcl flow/post_cts.tcl flow/connect_supplies.tcl
GRT_INPUTS = $(FLOW_SETTINGS) flow/route_layers.tcl
ROUTE_INPUTS = $(FLOW_SETTINGS) flow/eco.mk flow/route_eco.tcl flow/extract.tcl
ECO_INPUTS = $(FLOW_SETTINGS) flow/eco.tcl

# Rewrite a stamp only when the content of its inputs changes, so that make rebuilds a stage
# after an edit but not after a touch or a fresh checkout
define content_stamp
$(FLOW_STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_stamp,synth,$(SYNTH_INPUTS)))
$(eval $(call content_stamp,sdc,$(SDC_INPUTS)))
$(eval $(call content_stamp,outline,$(OUTLINE_INPUTS)))
$(eval $(call content_stamp,macro,$(MACRO_INPUTS)))
$(eval $(call content_stamp,tapcell,$(TAPCELL_INPUTS)))
$(eval $(call content_stamp,pdn,$(PDN_INPUTS)))
$(eval $(call content_stamp,place,$(PLACE_INPUTS)))
$(eval $(call content_stamp,cts,$(CTS_INPUTS)))
$(eval $(call content_stamp,grt,$(GRT_INPUTS)))
$(eval $(call content_stamp,route,$(ROUTE_INPUTS)))
$(eval $(call content_stamp,eco,$(ECO_INPUTS)))

.PHONY: synth floorplan place cts grt route fill eco final picture FORCE
FORCE:

synth: $(FLOW_RESULTS)/1_synth.odb
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
grt: $(FLOW_RESULTS)/5_1_grt.odb
route: $(FLOW_RESULTS)/5_2_route.odb
fill: $(FLOW_RESULTS)/5_3_fillcell.odb
eco: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.gds

# Synthesis
$(FLOW_RESULTS)/1_2_yosys.v: $(FLOW_STAMPS)/synth
	$(ORFS) do-yosys-canonicalize do-yosys

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_STAMPS)/sdc
	cp constraints/flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(call FLOW_REPORT,1_synth,func,0)

# Floorplan, macros and pins, rows and taps, power grid
$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_STAMPS)/outline
	$(ORFS) do-2_1_floorplan

$(FLOW_RESULTS)/2_2_floorplan_macro.odb: $(FLOW_RESULTS)/2_1_floorplan.odb $(FLOW_STAMPS)/macro
	$(ORFS) do-2_2_floorplan_macro

$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb: $(FLOW_RESULTS)/2_2_floorplan_macro.odb $(FLOW_STAMPS)/tapcell
	$(ORFS) do-2_3_floorplan_tapcell

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/2_3_floorplan_tapcell.odb $(FLOW_STAMPS)/pdn
	$(ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(call FLOW_REPORT,2_floorplan,func,0)

# Global placement with scan stitching, resizing, detailed placement. The checks of both modes
# stop the flow here.
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place
	$(ORFS) do-place
	$(call FLOW_REPORT,3_place,func,1)
	$(call FLOW_REPORT,3_place,shift,1)

# Clock tree with its own timing repair
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts
	$(ORFS) do-cts
	$(call FLOW_REPORT,4_cts,func,0)

# Global route, detailed route, fill
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/grt
	$(ORFS) do-5_1_grt
	$(call FLOW_REPORT,5_1_grt,func,0)

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_STAMPS)/route
	$(ORFS) do-5_2_route

$(FLOW_RESULTS)/5_3_fillcell.odb: $(FLOW_RESULTS)/5_2_route.odb
	$(ORFS) do-5_3_fillcell

# ECO on the routed, filled database: timing repair, reroute of the changed nets, fill
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_3_fillcell.odb $(FLOW_STAMPS)/eco
	$(ORFS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco || { rm -f $@; false; }
	$(ORFS) do-5_route.sdc

# Final report and GDS, then the sign-off figures of both modes from extracted parasitics
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds
	$(call FLOW_REPORT,6_final,func,0)
	$(call FLOW_REPORT,6_final,shift,0)

# Layout picture for the README
picture:
	$(firstword $(wildcard $(PYTHON_EXE)) python3) scripts/layout_picture.py

# Sign-off: the command, then the project's own checks on the final results. Every check runs,
# and the target fails at the end if any of them failed.
SIGNOFF ?= signoff
SIGNOFF_ARGS ?=
SIGNOFF_PYTHON := $(firstword $(wildcard $(PYTHON_EXE)) python3)

# Own checks of one level: OWN_CHECKS,NAME,RESULTS,REPORTS,SYNTH,VIEWS,RELEASE
# The bad input of the shift models' scan arcs is each functional model renamed as a shift model.
define OWN_CHECKS
	scripts/run_check.sh $(1)_scan_flush $(SIGNOFF_PYTHON) scripts/scan_flush.py $(2)/6_final.v \
		--out build/signoff/$(1)_scan_flush || status=1; \
	$(SIGNOFF_PYTHON) scripts/damage_chains.py $(2)/scan_chains.txt build/signoff/$(1)_scan_chains_bad.txt \
		&& scripts/expect_fail.sh $(1)_scan_flush "FAIL: chains \[0, 1\] do not shift" $(SIGNOFF_PYTHON) \
		scripts/scan_flush.py $(2)/6_final.v --chains build/signoff/$(1)_scan_chains_bad.txt \
		--out build/signoff/$(1)_scan_flush_bad || status=1; \
	FOUR_STATE_DIR=build/signoff/$(1)_four_state scripts/run_check.sh $(1)_four_state \
		scripts/four_state_sim.sh $(2)/6_final.v || status=1; \
	scripts/run_check.sh $(1)_fanout scripts/check_fanout.py $(4) || status=1; \
	scripts/run_check.sh $(1)_fanout scripts/check_fanout.py $(2)/6_final.odb || status=1; \
	scripts/run_check.sh $(1)_spread $(SIGNOFF_PYTHON) scripts/check_spread.py \
		$(3)/fde_6_final_func.endpoints_slow.rpt || status=1; \
	scripts/run_check.sh $(1)_slvt $(SIGNOFF_PYTHON) scripts/check_slvt.py $(2)/6_final.v || status=1; \
	scripts/run_check.sh $(1)_floorplan scripts/check_floorplan.py $(2)/6_final.odb \
		--synth $(FLOW_RESULTS)/1_synth.odb --settings flow/config.mk || status=1; \
	FDE_CHECK_WORK=build/signoff/$(1)_clock_slew scripts/run_check.sh $(1)_clock_slew scripts/sta_check.sh \
		scripts/check_clock_slew.tcl "SS TT FF" $(2)/6_final.odb || status=1; \
	FDE_CHECK_WORK=build/signoff/$(1)_clock_slew scripts/expect_fail.sh $(1)_clock_slew \
		"FAIL: [0-9]+ clock pins over the limit, worst .* against 20 ps" \
		scripts/sta_check.sh scripts/check_clock_slew.tcl SS $(2)/6_final.odb \
		$(2)/6_final.spef tests/cases/check_clock_slew_bad.sdc || status=1; \
	FDE_CHECK_WORK=build/signoff/$(1)_sram_hold scripts/run_check.sh $(1)_sram_hold scripts/sta_check.sh \
		scripts/check_sram_hold.tcl FF $(2)/6_final.odb || status=1; \
	FDE_CHECK_WORK=build/signoff/$(1)_sram_hold scripts/expect_fail.sh $(1)_sram_hold \
		"FAIL: [0-9]+ SRAM inputs have less than 13 ps of hold slack, worst -" \
		scripts/sta_check.sh scripts/check_sram_hold.tcl FF $(2)/6_final.odb \
		$(2)/6_final.spef tests/cases/check_sram_hold_bad.sdc || status=1; \
	scripts/run_check.sh $(1)_views $(SIGNOFF_PYTHON) scripts/check_views.py $(5) --release $(6) \
		--out build/signoff/$(1)_check_views || status=1; \
	scripts/expect_fail.sh $(1)_views "FAIL: pin in_valid is on the north edge, not the south edge" \
		$(SIGNOFF_PYTHON) scripts/check_views.py $(5) --lef tests/cases/check_views_bad.lef \
		--out build/signoff/$(1)_check_views_bad || status=1; \
	shift_bad=build/signoff/$(1)_check_views_shift_bad; mkdir -p $$shift_bad; \
	for corner in ss ff; do \
		sed 's/^library (\(.*\)_func_\(ss\|ff\)) {$$/library (\1_shift_\2) {/' $(5)/fde_func_$$corner.lib \
		> $$shift_bad/fde_shift_$$corner.lib && grep -q "^library (.*_shift_$$corner) {" $$shift_bad/fde_shift_$$corner.lib \
		|| status=1; \
	done; \
	scripts/expect_fail.sh $(1)_views "FAIL: fde_shift_ss.lib has no setup and hold checks at scan_in\[0\] in clk" \
		$(SIGNOFF_PYTHON) scripts/check_views.py $(5) --shift-lib $$shift_bad/fde_shift_ss.lib $$shift_bad/fde_shift_ff.lib \
		--out $$shift_bad/work || status=1; \
	scripts/run_check.sh $(1)_port_slack $(SIGNOFF_PYTHON) scripts/port_slack.py $(5) --signoff build/signoff/$(1) \
		--out build/signoff/$(1)_port_slack || status=1; \
	mkdir -p build/signoff/$(1)_port_slack_bad && awk '$$1 == "set_input_delay" { for (i = 1; i < NF; i++) \
		if ($$i == "-max") $$(i + 1) -= 20 } { print }' $(5)/fde_func.sdc > build/signoff/$(1)_port_slack_bad/fde_func.sdc \
		&& scripts/expect_fail.sh $(1)_port_slack "FAIL: func SS: [0-9]+ port slacks in all exceed sign-off's" \
		$(SIGNOFF_PYTHON) scripts/port_slack.py $(5) --signoff build/signoff/$(1) --sdc \
		build/signoff/$(1)_port_slack_bad/fde_func.sdc $(5)/fde_shift.sdc $(5)/fde_func_ff.sdc $(5)/fde_shift_ff.sdc \
		--out build/signoff/$(1)_port_slack_bad/work || status=1;
endef

signoff: final views
	@status=0; \
	$(SIGNOFF) run signoff/fde.toml -j 8 --out build/signoff/fde $(SIGNOFF_ARGS) || status=1; \
	$(call OWN_CHECKS,fde,$(FLOW_RESULTS),$(FLOW_REPORTS),$(FLOW_RESULTS)/1_synth.odb,$(VIEWS),$(FDE_RELEASE)) \
	if [ $$status -eq 0 ]; then echo "signoff: own checks and signoff passed or are pending"; \
	else echo "signoff: FAIL"; fi; \
	exit $$status

# Static drop map at the workload's activity, from the instance table of the sign-off power check
.PHONY: ir-picture
IR_WORK := build/ir
ir-picture:
	FDE_IR_ODB=$(FLOW_RESULTS)/6_final.odb FDE_IR_OUT=$(CURDIR)/$(IR_WORK) \
		FDE_IR_POWER=$(CURDIR)/build/signoff/fde/power/instances.tsv \
		$(ORFS) run RUN_SCRIPT=scripts/ir_locate.tcl RUN_LOG_NAME_STEM=ir_locate
	$(SIGNOFF_PYTHON) scripts/ir_map.py $(IR_WORK) --picture doc/ir_drop.png
