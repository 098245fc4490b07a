# Bossage-FDE build

SIGNOFF ?= signoff
PYTHON ?= $(firstword $(wildcard $(PYTHON_EXE)) python3)
CONFIG := signoff/fde.toml

.PHONY: all vectors model-check bench ci ci-bench ci-flow ci-checks signoff lock

all: signoff

# Reference model and test vectors
vectors:
	$(PYTHON) model/gen_cases.py

model-check:
	$(PYTHON) model/fde_model.py --self-test

# RTL testbench through signoff
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

lock:
	$(SIGNOFF) lock

include flow/flow.mk

# Continuous integration: function, then the flow through placement
ci: model-check ci-bench ci-flow ci-checks check-bad

# Each own check once on its bad input from tests/cases: every one of them must fail, and for
# the stated reason
.PHONY: check-bad
check-bad: place
	scripts/expect_fail.sh fde_fanout "FAIL: 1 clk registers drive more than 24 loads" \
		scripts/check_fanout.py tests/cases/check_fanout_bad.v
	scripts/expect_fail.sh fde_slvt "FAIL: SLVT cells are 60.0% of all cells" \
		$(PYTHON) scripts/check_slvt.py tests/cases/check_slvt_bad.v
	scripts/expect_fail.sh fde_spread "FAIL: the worst slacks spread over 125.78 ps" \
		$(PYTHON) scripts/check_spread.py tests/cases/check_spread_bad.rpt
	scripts/expect_fail.sh fde_floorplan "FAIL: 3 targets missed" \
		scripts/check_floorplan.py $(FLOW_RESULTS)/3_place.odb --synth $(FLOW_RESULTS)/1_synth.odb \
		--settings tests/cases/check_floorplan_bad.mk
	FOUR_STATE_DIR=build/four_state/bad scripts/expect_fail.sh fde_four_state \
		"FAIL: a control output is unknown after reset" scripts/four_state_sim.sh rtl tests/cases/four_state_bad.sv
	scripts/expect_fail.sh drc_windows "FAIL: tests/cases/drc_windows_bad.txt:2: not a box" \
		$(PYTHON) scripts/drc_windows.py --die 346.896 69.12 --required tests/cases/drc_windows_bad.txt build/signoff/fde

CI_THREADS ?= 8

# The goals include the frozen outline, which the placement check measures on the placed database
ci-bench: place
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,goals,coverage,mutants,placement -D layout=3_place \
		-j $(CI_THREADS) --out build/signoff/ci

ci-flow: place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb -j $(CI_THREADS) --out build/signoff/early

ci-checks: place
	scripts/run_check.sh fde_floorplan scripts/check_floorplan.py $(FLOW_RESULTS)/3_place.odb \
		--synth $(FLOW_RESULTS)/1_synth.odb --settings flow/config.mk
	scripts/run_check.sh fde_fanout scripts/check_fanout.py $(FLOW_RESULTS)/1_synth.odb
	scripts/run_check.sh fde_slvt $(PYTHON) scripts/check_slvt.py $(FLOW_RESULTS)/1_2_yosys.v

# Hand-off views for chip integration: GDS, LEF, SS and FF Liberty of each mode, netlist, SPEF,
# the SDC of each mode at each corner, scan chains. Each corner and mode gets a session of its own,
# and FDE_RELEASE names the release in the views.
VIEWS := build/views
FDE_RELEASE ?= 1.2
VIEWS_RUN = $(ORFS) run RUN_SCRIPT=flow/views.tcl FDE_VIEWS_DIR=$(CURDIR)/$(VIEWS) FDE_RELEASE=$(FDE_RELEASE)
.PHONY: views
views: final
	rm -rf $(VIEWS)
	$(VIEWS_RUN) CORNERS=slow FDE_VIEWS_MODE=func RUN_LOG_NAME_STEM=views_func_slow
	$(VIEWS_RUN) CORNERS=slow FDE_VIEWS_MODE=shift RUN_LOG_NAME_STEM=views_shift_slow
	$(VIEWS_RUN) CORNERS=fast FDE_VIEWS_MODE=func RUN_LOG_NAME_STEM=views_func_fast
	$(VIEWS_RUN) CORNERS=fast FDE_VIEWS_MODE=shift RUN_LOG_NAME_STEM=views_shift_fast
