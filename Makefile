# Bossage-FDE build

SIGNOFF ?= signoff
PYTHON ?= python3
CONFIG := signoff/fde.toml

.PHONY: all vectors model-check bench ci signoff lock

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
