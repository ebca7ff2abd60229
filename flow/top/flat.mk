# Flat timing of both levels and the top's scan flush, on the top's final netlist with the
# partition netlist inside. Included after flow/flow.mk, whose stamp and run macros it uses.

STA ?= sta -no_init -no_splash -exit -threads 4

FLAT_TOP_DIR ?= $(top_dir)
FLAT_PARTITION_DIR ?= $(partition_dir)
FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/6_final.v
FLAT_TOP_ODB ?= $(FLAT_TOP_DIR)/6_final.odb
FLAT_TOP_SPEF ?= $(FLAT_TOP_DIR)/6_final.spef
FLAT_PARTITION_NETLIST ?= $(FLAT_PARTITION_DIR)/6_final.v
FLAT_PARTITION_SPEF ?= $(FLAT_PARTITION_DIR)/6_final.spef
FLAT_OUT ?= build/flat/$(notdir $(FLAT_TOP_DIR))
FLAT_CLOCKS ?= propagated
FLAT_LABEL ?= final
FLAT_UNANNOTATED_LIMIT ?= 10
FLAT_CONTEXTS ?= u_part0 u_part1 u_part2 u_part3
flat_sessions := func.SS func.FF shift.SS shift.FF
flat_inputs := $(FLAT_TOP_NETLIST) $(filter-out none,$(FLAT_TOP_SPEF)) $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF)

TOP_CHAINS ?= $(FLAT_TOP_DIR)/reports/5_cts_scan_chains.txt
PARTITION_CHAINS ?= $(FLAT_PARTITION_DIR)/reports/4_scan_chains.txt
TOP_SCAN_OUT ?= build/flat/$(notdir $(FLAT_TOP_DIR))/scan_check

.PHONY: flat-timing top-scan-check
.PRECIOUS: $(FLAT_OUT)/%/flat.stamp $(FLAT_OUT)/%.reference.stamp $(FLAT_OUT)/%.sdc

# One session for each mode and corner, with setup at SS and hold at FF. Each session reports
# what it finds; the target fails when any session has a violating endpoint.
flat-timing: $(FLAT_OUT)/contexts.txt $(foreach session,$(flat_sessions),$(FLAT_OUT)/$(session)/summary.txt)
	@cat $(filter %/summary.txt,$^) > $(FLAT_OUT)/summary.txt
	@cat $(FLAT_OUT)/contexts.txt
	@cat $(FLAT_OUT)/summary.txt
	@python3 tests/targets/flat_verdict.py $(FLAT_OUT)/summary.txt

# The sessions' boundary figures side by side, as a table for the specification. A context or
# session without figures fails the target.
flat_context_table := \
	BEGIN { count = split(contexts, names, " ") } ; \
	FNR == 1 { session++ ; heading[session] = $$1 " " $$2 } ; \
	$$2 == "into" || $$2 == "out" { figure[$$1, $$2, session] = $$3 " / " $$4 } ; \
	END { \
		if (count == 0 || session != ARGC - 1) { print "FAIL boundary table: no contexts or an empty session" ; exit 1 } \
		for (i = 1; i <= count; i++) for (d = 1; d <= 2; d++) for (s = 1; s <= session; s++) { \
			direction = d == 1 ? "into" : "out" ; \
			if (!((names[i], direction, s) in figure)) { print "FAIL boundary table: no " heading[s] " figures " direction " " names[i] ; exit 1 } \
		} \
		rule = sprintf("%-10s %-10s", "==========", "==========") ; \
		line = sprintf("%-10s %-10s", "instance", "direction") ; \
		for (s = 1; s <= session; s++) { rule = rule sprintf(" %-14s", "==============") ; line = line sprintf(" %-14s", heading[s]) } \
		sub(/ +$$/, "", line) ; \
		print "Boundary paths of the placed partitions, worst slack in ps / violating endpoints (" label ")\n" ; \
		print rule ; print line ; print rule ; \
		for (i = 1; i <= count; i++) for (d = 1; d <= 2; d++) { \
			direction = d == 1 ? "into" : "out" ; \
			line = sprintf("%-10s %-10s", names[i], direction) ; \
			for (s = 1; s <= session; s++) line = line sprintf(" %-14s", figure[names[i], direction, s]) ; \
			sub(/ +$$/, "", line) ; \
			print line \
		} \
		print rule \
	}

$(FLAT_OUT)/contexts.txt: $(foreach session,$(flat_sessions),$(FLAT_OUT)/$(session)/summary.txt)
	@awk -v contexts="$(FLAT_CONTEXTS)" -v label="$(FLAT_LABEL)" '$(flat_context_table)' \
		$(foreach session,$(flat_sessions),$(FLAT_OUT)/$(session)/contexts.txt) > $@.new \
		|| { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@

# Each session takes four threads, so that even under make -j they wait for each other.
$(FLAT_OUT)/func.FF/summary.txt: | $(FLAT_OUT)/func.SS/summary.txt
$(FLAT_OUT)/shift.SS/summary.txt: | $(FLAT_OUT)/func.FF/summary.txt
$(FLAT_OUT)/shift.FF/summary.txt: | $(FLAT_OUT)/shift.SS/summary.txt

# Each mode's SDC with the port reference that the top's own registers give, written on the top's
# final database with the views that the top was built on.
$(FLAT_OUT)/%.reference.stamp: FORCE
	$(call stamp,,$(FLAT_TOP_ODB) $(filter-out none,$(FLAT_TOP_SPEF)) $(top_corner_views) constraints/herderite_pic.$*.sdc \
		flow/top/port_reference.tcl flow/scripts/corners.tcl flow/scripts/constraints.tcl)

$(FLAT_OUT)/%.sdc: $(FLAT_OUT)/%.reference.stamp
	$(call run,$(FLAT_OUT)/$*.reference.log,env ODB=$(FLAT_TOP_ODB) SPEF=$(FLAT_TOP_SPEF) \
		SDC_FILES=constraints/herderite_pic.$*.sdc PARTITION_LIB=$(PARTITION_LIB) \
		PARTITION_FAST_LIB=$(PARTITION_FAST_LIB) OUT=$@ $(OPENROAD) flow/top/port_reference.tcl)

$(foreach session,$(flat_sessions),$(eval $(FLAT_OUT)/$(session)/flat.stamp: $(FLAT_OUT)/$(word 1,$(subst ., ,$(session))).sdc))

$(FLAT_OUT)/%/flat.stamp: FORCE
	$(call stamp,$(FLAT_CLOCKS) $(FLAT_LABEL) $(FLAT_UNANNOTATED_LIMIT) $(FLAT_TOP_SPEF) $(FLAT_CONTEXTS),$(flat_inputs) \
		flow/top/flat_timing.tcl $(FLAT_OUT)/$(word 1,$(subst ., ,$*)).sdc)

$(FLAT_OUT)/%/summary.txt: $(FLAT_OUT)/%/flat.stamp
	$(call run,$(FLAT_OUT)/$*/flat_timing.log,env FLAT_MODE=$(word 1,$(subst ., ,$*)) \
		FLAT_CORNER=$(word 2,$(subst ., ,$*)) FLAT_OUT=$(@D) FLAT_LABEL="$(FLAT_LABEL)" \
		FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
		FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) FLAT_PARTITION_SPEF=$(FLAT_PARTITION_SPEF) \
		FLAT_SDC=$(FLAT_OUT)/$(word 1,$(subst ., ,$*)).sdc FLAT_CLOCKS=$(FLAT_CLOCKS) \
		FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) FLAT_CONTEXTS="$(FLAT_CONTEXTS)" $(STA) flow/top/flat_timing.tcl)

# Scan shift through every chain of the top's final netlist, with the partition netlist in its
# four places. The inputs are hashed rather than made, so that the check never rebuilds a level.
top-scan-check: $(TOP_SCAN_OUT)/scan_flush.done

$(TOP_SCAN_OUT)/scan.stamp: FORCE
	$(call stamp,,$(FLAT_TOP_NETLIST) $(TOP_CHAINS) $(FLAT_PARTITION_NETLIST) $(PARTITION_CHAINS) \
		$(wildcard tests/scan/*))

$(TOP_SCAN_OUT)/scan_flush.done: $(TOP_SCAN_OUT)/scan.stamp
	$(call run,$(TOP_SCAN_OUT)/scan_check.log,tests/scan/run.sh $(FLAT_TOP_NETLIST) $(TOP_CHAINS) \
		$(TOP_SCAN_OUT) $(FLAT_PARTITION_NETLIST) $(PARTITION_CHAINS))
	@touch $@
