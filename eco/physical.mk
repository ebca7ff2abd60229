# Partial-cancellation ECO of the partition's layout, on the signed-off routed database.
# Included from the Makefile after flow/flow.mk and eco/eco.mk.

eco_partition_dir := build/pic_partition_eco
eco_partition_sources := $(addprefix $(ECO_DIR)/,$(PARTITION_SOURCES))
eco_partition_views := $(foreach corner,ss tt ff,$(eco_partition_dir)/views/pic_partition_$(corner).lib) \
	$(eco_partition_dir)/views/pic_partition.lef
ECO_THREADS ?= 4
OPENROAD_ECO ?= openroad -exit -no_init -threads $(ECO_THREADS)

.PHONY: eco-synth eco-layout eco-final eco-views

eco-synth: $(eco_partition_dir)/1_synth.v
eco-layout: $(eco_partition_dir)/6_eco.odb
eco-final: $(eco_partition_dir)/6_final.odb $(eco_partition_dir)/6_final.gds $(eco_partition_dir)/reports/6_final_scan_links.rpt
eco-views: $(eco_partition_views)

# Synthesis of the patched copy, as the frozen partition's. Yosys then names some delay-line and
# ring flops after other aliases than in the frozen netlist, so the frozen names are given back.
$(eco_partition_sources): $(eco_tree)

$(eco_partition_dir)/1_synth.stamp: $(eco_partition_sources) FORCE
	$(call stamp,$(PARTITION_PARAMS),$(eco_partition_sources) flow/scripts/synth.tcl flow/scripts/dont_use.tcl)

$(eco_partition_dir)/1_synth.v: $(eco_partition_dir)/1_synth.stamp $(partition_dir)/1_synth.v eco/register_names.py
	$(call run,$(eco_partition_dir)/1_synth.log,env DESIGN=pic_partition PERIOD=814 \
		PARAMS="$(PARTITION_PARAMS)" BLACKBOXES="" SOURCES="$(eco_partition_sources)" \
		OUT_DIR=$(eco_partition_dir)/reports NETLIST=$(eco_partition_dir)/1_synth_yosys.v $(YOSYS) -c flow/scripts/synth.tcl)
	$(call run,$(eco_partition_dir)/1_synth_names.log,$(PYTHON_EXE) eco/register_names.py \
		$(partition_dir)/1_synth.v $(eco_partition_dir)/1_synth_yosys.v $@)

# The changed registers' cones in the frozen partition's final database, and the new registers on
# one of its scan chains, whose list the stage writes beside its database.
eco_partition_chains := $(eco_partition_dir)/reports/6_eco_scan_chains.txt

$(eco_partition_dir)/6_eco.stamp: $(eco_partition_dir)/1_synth.v $(partition_dir)/6_final.odb FORCE
	$(call stamp,,$(eco_partition_dir)/1_synth.v $(partition_dir)/6_final.odb $(partition_dir)/reports/4_scan_chains.txt \
		eco/partition_eco.tcl flow/scripts/eco_route.tcl $(openroad_stages) $(partition_sdc))

$(eco_partition_dir)/6_eco.odb: $(eco_partition_dir)/6_eco.stamp
	$(call run,$(eco_partition_dir)/6_eco.log,env RESULTS=$(eco_partition_dir) START_ODB=$(partition_dir)/6_final.odb \
		ECO_NETLIST=$(eco_partition_dir)/1_synth.v SCAN_CHAINS=$(partition_dir)/reports/4_scan_chains.txt \
		SDC_FILES="$(partition_sdc)" $(OPENROAD_ECO) eco/partition_eco.tcl)

$(eco_partition_chains): $(eco_partition_dir)/6_eco.odb

# SLVT swaps of the ECO's own cells on extracted parasitics: one session chooses them, a second
# applies them to the database, since extraction drops the router's patches
$(eco_partition_dir)/6_eco_vt.stamp: $(eco_partition_dir)/6_eco.odb FORCE
	$(call stamp,,$< eco/partition_vt.tcl $(openroad_stages) $(partition_sdc))

$(eco_partition_dir)/6_eco_vt.odb: $(eco_partition_dir)/6_eco_vt.stamp
	$(call run,$(eco_partition_dir)/6_eco_vt_plan.log,env RESULTS=$(eco_partition_dir) VT_MODE=plan \
		VT_LIST=$(eco_partition_dir)/reports/6_eco_vt_swaps.txt SDC_FILES="$(partition_sdc)" $(OPENROAD_ECO) eco/partition_vt.tcl)
	$(call run,$(eco_partition_dir)/6_eco_vt.log,env RESULTS=$(eco_partition_dir) VT_MODE=apply \
		VT_LIST=$(eco_partition_dir)/reports/6_eco_vt_swaps.txt SDC_FILES="$(partition_sdc)" $(OPENROAD_ECO) eco/partition_vt.tcl)

# final database, DEF, netlist, SPEF and extracted timing
$(eco_partition_dir)/6_final.stamp: $(eco_partition_dir)/6_eco_vt.odb FORCE
	$(call stamp,,$< flow/partition/finish.tcl $(openroad_stages) $(partition_sdc))

$(eco_partition_dir)/6_final.odb: $(eco_partition_dir)/6_final.stamp
	$(call run,$(eco_partition_dir)/6_final.log,env RESULTS=$(eco_partition_dir) FINISH_INPUT=6_eco_vt.odb \
		SDC_FILES="$(partition_sdc)" $(OPENROAD_ECO) flow/partition/finish.tcl)

# the new scan links' setup and hold in shift mode, on the extracted parasitics
$(eco_partition_dir)/reports/6_final_scan_links.rpt: $(eco_partition_dir)/6_final.odb $(eco_partition_chains) eco/scan_links.tcl
	$(call run,$(eco_partition_dir)/6_final_scan_links.log,env ODB=$(eco_partition_dir)/6_final.odb \
		SPEF=$(eco_partition_dir)/6_final.spef ECO_CHAINS=$(eco_partition_chains) \
		FROZEN_CHAINS=$(partition_dir)/reports/4_scan_chains.txt REPORT=$@ \
		SDC_FILES="constraints/pic_partition.drivers.sdc constraints/pic_partition.shift.sdc" \
		$(OPENROAD_ECO) eco/scan_links.tcl)

$(eco_partition_dir)/6_final.gds: $(eco_partition_dir)/6_final.odb flow/scripts/stream.py
	$(call run,$(eco_partition_dir)/6_final_gds.log,$(KLAYOUT) -zz -r flow/scripts/stream.py -rd design=pic_partition \
		-rd def_file=$(eco_partition_dir)/6_final.def -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		-rd lef_files="$(partition_lefs)" -rd gds_files="$(partition_cell_gds)" -rd allow_empty="fakeram_.*" \
		-rd out_file=$@)

# views, one corner a session
$(eco_partition_dir)/views/views.stamp: $(eco_partition_dir)/6_final.odb FORCE
	$(call stamp,,$< flow/partition/views.tcl flow/scripts/corners.tcl flow/scripts/dont_use.tcl \
		flow/scripts/constraints.tcl constraints/pic_partition.func.sdc)

$(eco_partition_dir)/views/pic_partition_%.lib: $(eco_partition_dir)/views/views.stamp
	$(call run,$(eco_partition_dir)/views/pic_partition_$*.log,env RESULTS=$(eco_partition_dir) \
		CORNER=$(shell echo $* | tr a-z A-Z) SDC_FILES=constraints/pic_partition.func.sdc \
		$(OPENROAD_ECO) flow/partition/views.tcl)

$(eco_partition_dir)/views/pic_partition.lef: $(eco_partition_dir)/views/pic_partition_ss.lib

# The ECO top: the frozen top's layout, streamed again with the ECO partition's GDS
eco_top_dir := build/herderite_pic_eco
eco_partition_lef := $(eco_partition_dir)/views/pic_partition.lef

eco_top_chains := $(eco_top_dir)/reports/5_cts_scan_chains.txt

.PHONY: eco-top eco-signoff-steps eco-scan-check eco-scan-bad-inputs

eco-top: $(eco_top_dir)/6_final.odb $(eco_top_dir)/6_final.gds $(eco_top_chains)

# The top's chain list with the ECO partition's chain lengths: the top's netlist is the frozen one.
$(eco_top_dir)/chains.stamp: $(eco_partition_chains) FORCE
	$(call stamp,,$(top_dir)/reports/5_cts_scan_chains.txt $(partition_dir)/reports/4_scan_chains.txt \
		$(eco_partition_chains) eco/top_chains.py)

$(eco_top_chains): $(eco_top_dir)/chains.stamp
	@mkdir -p $(@D)
	$(call run,$(eco_top_dir)/chains.log,$(PYTHON_EXE) eco/top_chains.py $(top_dir)/reports/5_cts_scan_chains.txt \
		$(partition_dir)/reports/4_scan_chains.txt $(eco_partition_chains) $@)

# Scan shift through every chain of the ECO partition's final netlist.
eco-scan-check: $(eco_partition_dir)/scan_check/scan_flush.done

$(eco_partition_dir)/scan_check/scan_flush.done: $(eco_partition_dir)/6_final.odb $(eco_partition_chains) $(wildcard tests/scan/*)
	$(call run,$(eco_partition_dir)/scan_check.log,tests/scan/run.sh $(eco_partition_dir)/6_final.v \
		$(eco_partition_chains) $(eco_partition_dir)/scan_check)
	@$(call eco_places,$(eco_partition_dir)/scan_check/elements.txt,1)
	@touch $@

# The flush must fail on inputs made bad on purpose, each for its own reason: the chain list without
# the new registers, and the netlist with the scan inputs of the second and fourth new registers
# swapped, so that the chain skips two of them, which shift in a loop of their own.
eco_bad := $(eco_partition_dir)/scan_bad

eco-scan-bad-inputs: $(eco_partition_dir)/6_final.odb $(eco_partition_chains)
	@rm -rf $(eco_bad) && mkdir -p $(eco_bad)
	@$(PYTHON_EXE) tests/scan/bad_inputs.py $(eco_partition_dir)/6_final.v $(eco_partition_chains) \
		$(partition_dir)/reports/4_scan_chains.txt $(eco_bad)
	@if tests/scan/run.sh $(eco_partition_dir)/6_final.v $(eco_bad)/without_new.txt $(eco_bad)/without_new \
		> $(eco_bad)/without_new.log 2>&1; then echo "FAIL the flush passed the chain list without the new registers"; exit 1; \
	elif ! grep -q 'scan chains: .* lists [0-9]* flops' $(eco_bad)/without_new.log; then \
		echo "FAIL the flush failed on the chain list without the new registers, but not for the flops it leaves out"; exit 1; \
	else echo "PASS the flush fails on the chain list without the new registers: $$(grep -m 1 'scan chains:' $(eco_bad)/without_new.log)"; fi
	@if tests/scan/run.sh $(eco_bad)/swapped_links.v $(eco_partition_chains) $(eco_bad)/swapped_links \
		> $(eco_bad)/swapped_links.log 2>&1; then echo "FAIL the flush passed the netlist with two new links swapped"; exit 1; \
	elif ! grep -q '^[1-9][0-9]* mismatches on' $(eco_bad)/swapped_links.log; then \
		echo "FAIL the flush failed on the netlist with two new links swapped, but showed no mismatch"; exit 1; \
	else echo "PASS the flush fails on the netlist with two new links swapped: $$(grep -m 1 'mismatches on' $(eco_bad)/swapped_links.log)"; fi

# The top's database is the frozen one, copied so that the ECO's sign-off compares it with its start.
$(eco_top_dir)/6_final.odb: $(top_dir)/6_final.odb
	@mkdir -p $(@D)
	cp $< $@

$(eco_top_dir)/6_final_gds.stamp: $(top_dir)/6_final.odb $(eco_partition_dir)/6_final.gds $(eco_partition_lef) FORCE
	$(call stamp,,$(top_dir)/6_final.def $(eco_partition_dir)/6_final.gds $(eco_partition_lef) flow/top/stream.py \
		$(partition_lefs) $(partition_cell_gds))

$(eco_top_dir)/6_final.gds: $(eco_top_dir)/6_final_gds.stamp
	$(call top_stream,$(eco_partition_lef),$(eco_partition_dir)/6_final.gds)

# Sign-off of the ECO design at both levels, flat timing and the top's scan flush on its netlists,
# and the own checks that read its layout, as steps of make signoff. The ECO's new registers are on
# one of the partition's chains, so both flushes read the ECO's chain lists.
eco_flat := PARTITION_CHAINS=$(eco_partition_chains) TOP_CHAINS=$(eco_top_chains) FLAT_PARTITION_DIR=$(eco_partition_dir) \
	FLAT_OUT=build/flat/eco TOP_SCAN_OUT=build/flat/eco/scan_check
eco_targets := CHECKS_DIR=$(CHECKS_DIR)/eco TARGETS_PARTITION_NETLIST=$(eco_partition_dir)/6_final.v \
	TARGETS_SCAN_CHAINS=$(eco_partition_chains) \
	TARGETS_PARTITION_REPORT=build/signoff/pic_partition_eco/report.json \
	TARGETS_TOP_REPORT=build/signoff/herderite_pic_eco/report.json
eco_signoff_steps := eco-layout eco-top signoff-partition-eco signoff-top-eco flat-timing-eco scan-top-eco \
	scan-eco-bad-inputs targets-eco targets-check-eco scan-eco-places

.PHONY: $(addprefix step-,$(eco_signoff_steps))

step-eco-layout: partition-final partition-views | signoff-begin
	-@tests/targets/run_check.sh eco-layout $(MAKE) --no-print-directory eco-final eco-views

step-eco-top: step-eco-layout top-final | signoff-begin
	-@tests/targets/run_check.sh eco-top $(MAKE) --no-print-directory eco-top

step-signoff-partition-eco: step-eco-layout | signoff-begin
	-@tests/targets/run_check.sh signoff-partition-eco $(SIGNOFF_RUN) signoff/pic_partition_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

step-signoff-top-eco: step-eco-top step-signoff-partition-eco | signoff-begin
	-@tests/targets/run_check.sh signoff-top-eco $(SIGNOFF_RUN) signoff/herderite_pic_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

step-flat-timing-eco: step-eco-layout top-final | signoff-begin
	-@tests/targets/run_check.sh flat-timing-eco $(MAKE) --no-print-directory flat-timing $(eco_flat)

step-scan-top-eco: step-eco-top | signoff-begin
	-@tests/targets/run_check.sh scan-top-eco $(MAKE) --no-print-directory top-scan-check $(eco_flat)

# where the flushes found the new registers: once in the partition's own, in each copy in the top's
eco_places = $(PYTHON_EXE) tests/scan/new_places.py $(1) $(eco_partition_chains) $(partition_dir)/reports/4_scan_chains.txt $(2)

step-scan-eco-places: step-targets-check-eco step-scan-top-eco | signoff-begin
	-@tests/targets/run_check.sh scan-eco-places-partition $(call eco_places,$(CHECKS_DIR)/eco/scan_partition/elements.txt,1)
	-@tests/targets/run_check.sh scan-eco-places-top $(call eco_places,build/flat/eco/scan_check/elements.txt,4)

step-scan-eco-bad-inputs: step-eco-layout | signoff-begin
	-@tests/targets/run_check.sh scan-eco-bad-inputs $(MAKE) --no-print-directory eco-scan-bad-inputs

step-targets-eco: | signoff-begin
	-@tests/targets/run_check.sh targets-eco $(MAKE) --no-print-directory eco-targets

step-targets-check-eco: step-signoff-partition-eco step-signoff-top-eco | signoff-begin
	-@rm -f $(CHECKS_DIR)/eco/summary.txt
	-@$(MAKE) --no-print-directory targets-check $(eco_targets) > /dev/null
	-@awk '{ printf "%-5s %-28s", $$1, "eco-" $$2; $$1 = $$2 = ""; sub(/^ +/, ""); print " " $$0 }' \
		$(CHECKS_DIR)/eco/summary.txt >> $(signoff_summary)
