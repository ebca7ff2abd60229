# Herderite-PIC: model, testbench, implementation flow and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp

RTL_FILES := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/partition/*.sv)) $(sort $(wildcard rtl/top/*.sv))

include model/model.mk
include tb/tb.mk
include flow/flow.mk
include flow/top/top.mk
include flow/handoff.mk
include flow/top/flat.mk
include tests/targets/targets.mk
include flow/top/hold.mk
include eco/eco.mk
include eco/physical.mk

# make signoff: every step of both designs, after the includes that name them
signoff: $(addprefix step-,$(signoff_steps) $(eco_signoff_steps))
	@echo "make signoff, $$(date -u '+%Y-%m-%d %H:%M') UTC, commit $$(git rev-parse --short HEAD 2>/dev/null)"
	@sort -s -k 2,2 $(signoff_summary)
	@if grep -q '^FAIL' $(signoff_summary); then echo "not signed off: a step failed"; exit 1; \
	elif grep -q '^OPEN' $(signoff_summary); then echo "not signed off: open items stand in the pending lists"; \
	else echo "signed off: both levels pass and every own check passes"; fi

SIGNOFF_JOBS ?= 8

# Options for the sign-off runs of make signoff. The command takes --record and --release only in
# runs of their own, so a release is make signoff with --record and then again with --release. The
# runs take turns, so that each one that records reads and writes runs/signoff.csv alone.
SIGNOFF_ARGS ?=
SIGNOFF_RUN = flock build/.signoff.lock signoff run

.PHONY: test cases-check ci ci-signoff ci-early floorplan-check signoff

# the test command
test: model-test cases-check bench four-state targets-test eco-cases-check eco-bench

# The committed cases must be what the model writes today. The own checks' inputs in
# tests/cases/targets are written by hand.
cases-check:
	@rm -rf build/cases && mkdir -p build/cases
	@$(MODEL_PYTHON) model/gen_cases.py --out build/cases > build/cases/gen.log
	@diff -r -q tests/cases build/cases --exclude=gen.log --exclude=targets && echo "cases match the model"

# what CI runs on every landing
ci: test ci-signoff flow-ci floorplan-check ci-early

ci-signoff:
	signoff run signoff/herderite_pic.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/ci_top

ci-early: $(top_dir)/1_synth.v $(partition_dir)/4_1_global_place.odb
	signoff run signoff/pic_partition.toml -j $(SIGNOFF_JOBS) --early $(partition_dir)/4_1_global_place.odb --out build/signoff/early_partition
	signoff run signoff/herderite_pic.toml -j $(SIGNOFF_JOBS) --early $(top_dir)/1_synth.v --out build/signoff/early_top

# floorplan and scan targets on the placed partition
floorplan-check: $(partition_dir)/4_1_global_place.odb
	env LEVEL=pic_partition ODB=$< openroad -exit -no_init flow/scripts/check_floorplan.tcl > $(partition_dir)/floorplan_check.log 2>&1 \
	    || { grep -E "^(PASS|FAIL)" $(partition_dir)/floorplan_check.log; exit 1; }
	@grep -E "^(PASS|FAIL)|floorplan check" $(partition_dir)/floorplan_check.log
