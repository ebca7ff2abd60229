# Partial-cancellation ECO: patched copy of the RTL and testbench, its bench runs and targets.
# Included from the Makefile after tb/tb.mk and model/model.mk.

ECO_DIR ?= build/eco
ECO_JOBS ?= 2
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_ITERATION_LIMIT := 4608

# The copy mirrors the checkout, so that the bench and the latency script run in it unchanged.
# Its case folder links every frozen case, with the ECO cases of the same name in their place, and
# its run list is the frozen one followed by the ECO runs.
eco_tree := $(ECO_DIR)/tree.done
eco_inputs := $(RTL_FILES) $(wildcard tb/*.sv tb/*.sh tb/runs.txt tb/models/*.sv) $(ECO_PATCHES) eco/runs.txt \
	$(wildcard tests/cases/*/meta.hex tests/cases_eco/*/meta.hex)
eco_bench := $(ECO_DIR)/bench/Vherderite_pic_tb

.PHONY: eco-rtl eco-bench eco-cases eco-cases-check eco-targets

eco-rtl: $(eco_tree)

$(eco_tree): $(eco_inputs)
	@test -n "$(ECO_PATCHES)" || { echo "no patch in eco/"; exit 1; }
	@rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/tests $@
	@mkdir -p $(ECO_DIR)/tests/cases
	@cp -r rtl tb $(ECO_DIR)/
	@for patch in $(ECO_PATCHES); do \
	    patch --batch --fuzz=0 --no-backup-if-mismatch -s -p1 -d $(ECO_DIR) < $$patch \
	        || { echo "$$patch does not apply to the frozen sources"; exit 1; }; \
	    echo "applied $$patch"; \
	done
	@cat tb/runs.txt eco/runs.txt > $(ECO_DIR)/tb/runs.txt
	@for folder in $(wildcard tests/cases/*) $(wildcard tests/cases_eco/*); do \
	    ln -sfn "$(CURDIR)/$$folder" "$(ECO_DIR)/tests/cases/$$(basename $$folder)"; \
	done
	@ln -sfn $(CURDIR)/tests/targets $(ECO_DIR)/tests/targets
	@touch $@

# bench on the ECO copy
$(eco_bench): $(eco_tree)
	@mkdir -p $(@D)
	cd $(ECO_DIR) && verilator --binary --timing -j $(ECO_JOBS) --assert -Wno-fatal \
	    --timescale 1ns/1ps --top-module herderite_pic_tb \
	    -Mdir bench/obj -o ../Vherderite_pic_tb \
	    $$(ls rtl/common/*.sv rtl/partition/*.sv rtl/top/*.sv | sort) tb/models/*.sv tb/herderite_pic_tb.sv \
	    > bench/build.log 2>&1 \
	    || { tail -n 30 bench/build.log; exit 1; }

# A run passes as in the frozen bench: a clean exit, BENCH PASS last and no error or assertion.
eco-bench: $(eco_bench)
	@cd $(ECO_DIR) && passed=0; failed=0; \
	while read -r plusargs; do \
	    [ -n "$$plusargs" ] || continue; \
	    name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	    log="bench/$$name.log"; \
	    timeout 300 bench/Vherderite_pic_tb $$plusargs +period_ns=$(BENCH_PERIOD) > "$$log" 2>&1; \
	    status=$$?; \
	    last=$$(sed '/^- .*Verilog \$$finish/,$$d; /^- S i m u l a t i o n/,$$d' "$$log" | tail -n 1); \
	    if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] \
	       && ! grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$$log"; then \
	        passed=$$((passed + 1)); \
	        printf 'PASS  %-34s %s\n' "$$name" "$$(grep -h '^FIGURE' "$$log" | tr '\n' ' ')"; \
	    else \
	        failed=$$((failed + 1)); \
	        reason=$$(grep -m 1 'BENCH FAIL\|%Error\|Assertion failed' "$$log" || echo "$$last"); \
	        printf 'FAIL  %-34s %s\n' "$$name" "$$reason"; \
	    fi; \
	done < tb/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ECO cases from the model
eco-cases:
	$(MODEL_PYTHON) model/gen_cases.py --eco --out tests/cases_eco

# The ECO cases must be what the model writes today, and every other frozen case must give the
# same words on the ECO design, since the ECO bench runs it against the frozen expected outputs.
eco_shared_cases := $(filter-out targets $(notdir $(wildcard tests/cases_eco/*)),$(notdir $(wildcard tests/cases/*)))

eco-cases-check:
	@rm -rf $(ECO_DIR)/cases && mkdir -p $(ECO_DIR)/cases/eco $(ECO_DIR)/cases/shared
	@$(MODEL_PYTHON) model/gen_cases.py --eco --out $(ECO_DIR)/cases/eco > $(ECO_DIR)/cases/eco.log
	@diff -r -q tests/cases_eco $(ECO_DIR)/cases/eco && echo "ECO cases match the model"
	@$(MODEL_PYTHON) model/gen_cases.py --eco --out $(ECO_DIR)/cases/shared $(eco_shared_cases) > $(ECO_DIR)/cases/shared.log
	@for name in $(eco_shared_cases); do diff -r -q tests/cases/$$name $(ECO_DIR)/cases/shared/$$name || exit 1; done
	@echo "$(words $(eco_shared_cases)) frozen cases give the same words on the ECO design"

# Both latency budgets over every ECO run, the sustained iteration of the workload run, and the
# four-state reset simulation of the ECO copy
ECO_WORKLOAD_LOG ?= $(ECO_DIR)/checks/latency/test=workload.log

eco-targets: $(eco_tree)
	@cd $(ECO_DIR) && tests/targets/latency.sh checks/latency
	@cd $(ECO_DIR) && { FOUR_STATE_DIR=checks/four_state tb/four_state.sh > checks/four_state.log 2>&1; \
	    status=$$?; echo "$$(tail -n 1 checks/four_state.log) four-state reset simulation"; exit $$status; }
	@log=$(ECO_WORKLOAD_LOG); \
	figure=$$(sed -n 's/^FIGURE iteration_cycles \([0-9]*\)$$/\1/p' $$log 2>/dev/null | tail -n 1); \
	if [ -z "$$figure" ]; then echo "FAIL sustained iteration: no figure in $$log"; exit 1; fi; \
	if [ $$figure -le $(ECO_ITERATION_LIMIT) ]; then verdict=PASS; else verdict=FAIL; fi; \
	echo "$$verdict sustained full-load iteration: $$figure cycles, at most $(ECO_ITERATION_LIMIT)"; \
	[ $$verdict = PASS ]
