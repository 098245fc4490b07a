# Release 1.2 as a functional ECO on release 1.1's routed database. Outside the build and CI: it runs at
# commit a0a9136, where the Makefile includes it.

ECO_WORK := $(CURDIR)/build/eco
ECO_SRC := build/eco/src

# Patched copies of the frozen RTL and testbench. Like the flow's stages, each step runs again
# when the content of its inputs changes.
ECO_STAMPS := build/eco/stamps

define eco_stamp
$(ECO_STAMPS)/$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call eco_stamp,rtl,$(sort $(wildcard rtl/*.sv)) eco/rtl.patch))
$(eval $(call eco_stamp,tb,tb/fde_tb.sv $(wildcard eco/tb.patch)))

.PHONY: eco-src
eco-src: $(ECO_SRC)/rtl/.patched $(ECO_SRC)/tb/.patched

$(ECO_SRC)/rtl/.patched: $(ECO_STAMPS)/rtl
	rm -rf $(ECO_SRC)/rtl
	mkdir -p $(ECO_SRC)
	cp -r rtl $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < eco/rtl.patch
	touch $@

$(ECO_SRC)/tb/.patched: $(ECO_STAMPS)/tb
	rm -rf $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)
	cp -r tb $(ECO_SRC)/
	if [ -f eco/tb.patch ]; then patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < eco/tb.patch; fi
	touch $@

ECO_VARIANT := eco1
ECO_RESULTS := $(ECO_WORK)/flow/results/asap7/fde/$(ECO_VARIANT)
ECO_REPORTS := $(ECO_WORK)/flow/reports/asap7/fde/$(ECO_VARIANT)
ORFS_ECO = TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=eco/config.mk WORK_HOME=$(ECO_WORK)/flow FLOW_VARIANT=$(ECO_VARIANT) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	OPENROAD_EXE=$(shell command -v openroad) OPENSTA_EXE=$(shell command -v sta) \
	YOSYS_EXE=$(shell command -v yosys)

# Resynthesize the patched copy with release 1.1's synthesis settings, for equivalence
.PHONY: eco-synth
eco-synth: $(ECO_RESULTS)/1_2_yosys.v

$(eval $(call eco_stamp,synth,$(SYNTH_INPUTS) eco/config.mk))

$(ECO_RESULTS)/1_2_yosys.v: $(ECO_SRC)/rtl/.patched $(ECO_STAMPS)/synth
	$(ORFS_ECO) do-yosys-canonicalize do-yosys

# The ECO starts from release 1.1's final database, which the frozen flow rebuilds
ECO_START_SHA256 := 54963f1d693a0b32993e9132c1e664454ec30da9d732775ca6855a3793fb53a1
$(eval $(call eco_stamp,eco1,flow/eco1.tcl flow/eco1_procs.tcl flow/stack_keepout.tcl eco/config.mk))
$(eval $(call eco_stamp,eco1_route,flow/eco1_route.tcl flow/eco1_procs.tcl flow/route_layers.tcl eco/config.mk))

.PHONY: eco1-place eco1 eco1-final
eco1-place: $(ECO_RESULTS)/5_5_eco1_placed.odb
eco1: $(ECO_RESULTS)/5_route.odb
eco1-final: $(ECO_RESULTS)/6_final.gds

# First stage: cells, placement, scan stitching and repair of the new nets
$(ECO_RESULTS)/5_5_eco1_placed.odb: $(FLOW_RESULTS)/6_final.gds $(ECO_RESULTS)/1_2_yosys.v $(ECO_STAMPS)/eco1
	@echo "$(ECO_START_SHA256)  $(FLOW_RESULTS)/6_final.odb" | sha256sum --check --quiet \
		|| { echo "eco1: $(FLOW_RESULTS)/6_final.odb is not release 1.1's final database"; false; }
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS)
	FDE_ECO_START=$(FLOW_RESULTS)/6_final.odb $(ORFS_ECO) run RUN_SCRIPT=flow/eco1.tcl RUN_LOG_NAME_STEM=5_5_eco1 \
		|| { rm -f $@; false; }

# Second stage: the route among the held wires. The routing grid is moved from the flow's
# (ECO_GRID_ORIGIN, database units). A run that the held wires stop writes the held nets that
# stopped it, and the next run, of at most three, routes them again too.
ECO_GRID_ORIGIN ?= 142
# The route's outcome depends on the number of threads, so it is pinned
ECO_ROUTE_THREADS := 7
ECO_ROUTE = FDE_ECO_START=$(FLOW_RESULTS)/6_final.odb FDE_ECO_GRID_ORIGIN=$(ECO_GRID_ORIGIN) \
	$(ORFS_ECO) NUM_CORES=$(ECO_ROUTE_THREADS) run RUN_SCRIPT=flow/eco1_route.tcl

$(ECO_RESULTS)/5_6_eco1_routed.odb: $(ECO_RESULTS)/5_5_eco1_placed.odb $(ECO_STAMPS)/eco1_route
	@echo "$(ECO_START_SHA256)  $(FLOW_RESULTS)/6_final.odb" | sha256sum --check --quiet \
		|| { echo "eco1: $(FLOW_RESULTS)/6_final.odb is not release 1.1's final database"; false; }
	rm -f $@ $(ECO_REPORTS)/eco1_route_release*.txt
	release=; for round in 1 2 3; do \
		FDE_ECO_RELEASE=$$release FDE_ECO_ROUTE_OUTPUT=5_6_eco1_routed.odb \
			$(ECO_ROUTE) RUN_LOG_NAME_STEM=5_6_eco1_route_$$round && break; \
		[ -f $(ECO_REPORTS)/eco1_route_release.txt ] || break; \
		if [ -n "$$release" ] && cmp -s $(ECO_REPORTS)/eco1_route_release.txt $$release; then break; fi; \
		cp $(ECO_REPORTS)/eco1_route_release.txt $(ECO_REPORTS)/eco1_route_release_$$round.txt; \
		release=$(ECO_REPORTS)/eco1_route_release_$$round.txt; \
	done; [ -f $@ ] || { echo "eco1: the ECO route did not finish clean"; false; }

# Third stage: hold at FF on the extracted routed database. Each endpoint under the target gets a
# buffer, and only the nets that the buffers split are routed, with every other wire held
ECO_HOLD_TARGET := 3
$(eval $(call eco_stamp,eco1_hold,flow/eco1_hold.tcl flow/eco1_procs.tcl flow/parasitics.tcl flow/stack_keepout.tcl \
	constraints/flow.sdc eco/config.mk))
$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_6_eco1_routed.odb $(ECO_STAMPS)/eco1_hold
	rm -f $@
	FDE_ECO_HOLD_STEP=analyse FDE_ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) $(ORFS_ECO) run RUN_SCRIPT=flow/eco1_hold.tcl \
		RUN_LOG_NAME_STEM=5_7_eco1_hold_analyse
	if grep -q "^0 endpoints under" $(ECO_REPORTS)/eco1_hold_analyse.rpt; then cp $< $@; else \
		FDE_ECO_HOLD_STEP=edit $(ORFS_ECO) run RUN_SCRIPT=flow/eco1_hold.tcl RUN_LOG_NAME_STEM=5_7_eco1_hold_edit && \
		FDE_ECO_ROUTE_INPUT=5_7_eco1_hold.odb FDE_ECO_ROUTE_BASE=5_6_eco1_routed.odb FDE_ECO_ROUTE_OUTPUT=5_route.odb \
		FDE_ECO_ROUTE_REPORT=eco1_hold_route $(ECO_ROUTE) RUN_LOG_NAME_STEM=5_8_eco1_hold_route; fi
	[ -f $@ ] || { echo "eco1: the hold stage did not finish"; false; }
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

# Final report and GDS of the ECO database, extracted in a session of its own, then the figures of
# both modes
ECO_REPORT = $(ORFS_ECO) run RUN_SCRIPT=flow/report.tcl FDE_STAGE=$(1) FDE_MODE=$(2) FDE_STRICT=$(3) \
	RUN_LOG_NAME_STEM=report_$(1)_$(2) || { rm -f $@; false; }

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(ORFS_ECO) do-finish do-gds
	$(call ECO_REPORT,6_final,func,0)
	$(call ECO_REPORT,6_final,shift,0)
