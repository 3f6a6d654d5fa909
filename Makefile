# ============================================================================
# Makefile  build, test and sign-off of the sort-and-seal sender
# ============================================================================

SHELL   := /bin/bash
THREADS ?= 8
SIGNOFF ?= signoff

.PHONY: all model lint bench bench-slice bench-top ci early check-floorplan signoff own-checks clean

all: bench

# ----------------------------------------------------------------------------
# Reference and queue model (outside CI)
# ----------------------------------------------------------------------------

model:
	python3 model/ses_model.py

# ----------------------------------------------------------------------------
# RTL checks
# ----------------------------------------------------------------------------

TOP_FILES := $(shell python3 -c "import json;print(' '.join(json.load(open('designs/ses_top.json'))['files']))")

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module ses_top $(TOP_FILES) \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v

# Lock, design rules, the bench, mutants and coverage at both levels
BENCH_CHECKS ?= lock,design,bench,mutants,coverage

bench: bench-slice bench-top

bench-slice:
	$(SIGNOFF) run signoff/ses_slice.toml --only $(BENCH_CHECKS) -j $(THREADS) --out build/signoff/bench_ses_slice

bench-top:
	$(SIGNOFF) run signoff/ses_top.toml --only $(BENCH_CHECKS) -j $(THREADS) --out build/signoff/bench_ses_top

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------

-include flow/slice.mk
-include flow/top.mk
-include checks/*.mk

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# Constraints and taps of each level before routing: the slice on the
# database that CI places, the top on its synthesized netlist
early: $(SLICE_BUILD)/global.odb $(TOP_BUILD)/synth.v
	$(SIGNOFF) run signoff/ses_slice.toml --early $(SLICE_BUILD)/global.odb -j $(THREADS) --out build/signoff/early_ses_slice
	$(SIGNOFF) run signoff/ses_top.toml --early $(TOP_BUILD)/synth.v -j $(THREADS) --out build/signoff/early_ses_top

ci: bench ci-slice early check-floorplan

# Every level from a clean checkout to GDS, then sign-off at each level and
# the project's own checks. It takes hours and runs outside CI.
signoff: slice-handoff top-gds
	$(SIGNOFF) run signoff/ses_slice.toml -j $(THREADS)
	$(SIGNOFF) run signoff/ses_top.toml -j $(THREADS)
	$(MAKE) --no-print-directory own-checks

# The project's own checks on the final databases and netlists
own-checks: sim-checks check-physical

clean:
	rm -rf build/*
