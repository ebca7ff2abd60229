# The specification's targets that the sign-off command does not measure, the partition's static
# IR, and make signoff. Included after flow/flow.mk, flow/top/top.mk and flow/top/flat.mk.

CHECKS_DIR ?= build/checks
export CHECKS_DIR
TARGETS_OPENROAD := openroad -exit -no_init -threads 4
TARGETS_STA := sta -no_init -no_splash -exit
targets_lef := $(FLOW_HOME)/platforms/asap7/lef

# The checks read these files, so that they can be pointed at any build.
TARGETS_PARTITION_NETLIST ?= $(partition_dir)/6_final.v
TARGETS_PARTITION_PLACED ?= $(partition_dir)/4_place.odb
TARGETS_SCAN_CHAINS ?= $(partition_dir)/reports/4_scan_chains.txt
TARGETS_TOP_NETLIST ?= $(top_dir)/6_final.v
TARGETS_TOP_LAYOUT ?= $(top_dir)/6_final.odb
TARGETS_PARTITION_VIEW ?= $(partition_dir)/views/pic_partition_ss.lib
TARGETS_PARTITION_REPORT ?= build/signoff/pic_partition/report.json
TARGETS_TOP_REPORT ?= build/signoff/herderite_pic/report.json

.PHONY: partition-ir targets-check targets-test

# static IR of the partition's own grid
partition-ir: $(partition_dir)/ir/ir_report.txt

$(partition_dir)/ir/ir_report.stamp: $(partition_dir)/6_final.odb FORCE
	$(call stamp,,$< flow/partition/ir.tcl)

$(partition_dir)/ir/ir_report.txt: $(partition_dir)/ir/ir_report.stamp
	$(call run,$(partition_dir)/ir.log,env RESULTS=$(partition_dir) $(OPENROAD) flow/partition/ir.tcl)

# Own checks on what is built, with no rebuild. Each adds a line to the summary.
targets-check:
	@mkdir -p $(CHECKS_DIR)
	@status=0; \
	tests/targets/run_check.sh targets-slvt-partition python3 tests/targets/slvt.py pic_partition \
	    $(TARGETS_PARTITION_NETLIST) --macro 'fakeram_256x(64|128)' || status=1; \
	tests/targets/run_check.sh targets-slvt-top python3 tests/targets/slvt.py herderite_pic \
	    $(TARGETS_TOP_NETLIST) --macro fakeram_256x128 --macro pic_partition || status=1; \
	tests/targets/run_check.sh targets-utilization env ODB=$(TARGETS_PARTITION_PLACED) \
	    $(TARGETS_OPENROAD) tests/targets/utilization.tcl || status=1; \
	tests/targets/run_check.sh targets-channels env ODB=$(TARGETS_TOP_LAYOUT) \
	    $(TARGETS_OPENROAD) tests/targets/channels.tcl || status=1; \
	tests/targets/run_check.sh targets-partition-paths env NETLIST=$(TARGETS_TOP_NETLIST) DESIGN=herderite_pic \
	    PARTITION_LIB=$(TARGETS_PARTITION_VIEW) PARTITION_CELL=pic_partition PARTITION_COUNT=4 \
	    $(TARGETS_STA) tests/targets/partition_paths.tcl || status=1; \
	tests/targets/run_check.sh targets-latency tests/targets/latency.sh $(CHECKS_DIR)/latency || status=1; \
	tests/targets/run_check.sh scan-partition tests/scan/run.sh $(TARGETS_PARTITION_NETLIST) \
	    $(TARGETS_SCAN_CHAINS) $(CHECKS_DIR)/scan_partition || status=1; \
	tests/targets/run_check.sh four-state env FOUR_STATE_DIR=$(CHECKS_DIR)/four_state tb/four_state.sh || status=1; \
	tests/targets/run_check.sh targets-ir-split python3 tests/targets/ir_split.py $(TARGETS_PARTITION_REPORT) \
	    $(TARGETS_TOP_REPORT) || status=1; \
	exit $$status

# Every level from its sources to GDS, the sign-off command on each, flat timing, the top's scan
# flush and the own checks, for the frozen design and for the ECO design. Each step is a target of
# its own, so that make -j3 signoff runs the partition's sign-off and the ECO layout while the top
# is built. A step only adds its line to the summary, whose FAIL lines decide the exit status. The
# partition's sign-off comes before the top's, whose levels check needs its verdict. The steps
# that name $(MAKE) run under make -n too, as make does for every such line.
signoff_summary := $(CHECKS_DIR)/summary.txt
signoff_steps := signoff-partition signoff-top flat-timing scan-top targets

.PHONY: signoff-begin $(addprefix step-,$(signoff_steps))

signoff-begin:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(signoff_summary)

step-signoff-partition: partition-final partition-views | signoff-begin
	-@tests/targets/run_check.sh signoff-partition $(SIGNOFF_RUN) signoff/pic_partition.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

step-signoff-top: top-final step-signoff-partition | signoff-begin
	-@tests/targets/run_check.sh signoff-top $(SIGNOFF_RUN) signoff/herderite_pic.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

step-flat-timing: partition-final top-final | signoff-begin
	-@tests/targets/run_check.sh flat-timing $(MAKE) --no-print-directory flat-timing

step-scan-top: partition-final top-final | signoff-begin
	-@tests/targets/run_check.sh scan-top $(MAKE) --no-print-directory top-scan-check

step-targets: step-signoff-partition step-signoff-top | signoff-begin
	-@$(MAKE) --no-print-directory targets-check > /dev/null

# Each check on small inputs of its own: it must fail on the bad ones and pass on the good ones.
# $(call expect,RESULT,NAME,COMMAND)
define expect
	@if $(3) > $(CHECKS_DIR)/test/$(2).log 2>&1; then got=pass; else got=fail; fi; \
	if [ $$got = $(1) ]; then echo "ok  $(2): $$(grep -m 1 -E '^(PASS|FAIL)' $(CHECKS_DIR)/test/$(2).log)"; \
	else echo "wrong result for $(2): expected $(1), got $$got"; tail -n 5 $(CHECKS_DIR)/test/$(2).log; exit 1; fi
endef

targets_cases := tests/cases/targets
targets_fixture_lefs := $(targets_lef)/asap7_tech_1x_201209.lef $(targets_lef)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(targets_cases)/fixture.lef

# $(call partition_paths_case,NETLIST,INSTANCES): the partition path check on an own case
partition_paths_case = env NETLIST=$(targets_cases)/$(1) DESIGN=fixture_top PARTITION_LIB=$(targets_cases)/partition_fixture.lib \
	PARTITION_CELL=fixture_part PARTITION_COUNT=$(2) $(TARGETS_STA) tests/targets/partition_paths.tcl

targets-test:
	@mkdir -p $(CHECKS_DIR)/test
	$(call expect,pass,slvt_good,python3 tests/targets/slvt.py fixture $(targets_cases)/slvt_good.v --macro 'fakeram_.*')
	$(call expect,fail,slvt_over,python3 tests/targets/slvt.py fixture $(targets_cases)/slvt_over.v --macro 'fakeram_.*')
	$(call expect,fail,slvt_unparsed,python3 tests/targets/slvt.py fixture $(targets_cases)/slvt_unparsed.v --macro 'fakeram_.*')
	$(call expect,fail,slvt_missing,python3 tests/targets/slvt.py fixture $(targets_cases)/absent.v)
	$(call expect,pass,utilization_good,env DEF=$(targets_cases)/utilization_good.def LEFS="$(targets_fixture_lefs)" \
		$(TARGETS_OPENROAD) tests/targets/utilization.tcl)
	$(call expect,fail,utilization_over,env DEF=$(targets_cases)/utilization_over.def LEFS="$(targets_fixture_lefs)" \
		$(TARGETS_OPENROAD) tests/targets/utilization.tcl)
	$(call expect,fail,utilization_no_halo,env DEF=$(targets_cases)/utilization_good.def LEFS="$(targets_fixture_lefs)" \
		FLOORPLAN_SCRIPT=$(targets_cases)/absent.tcl $(TARGETS_OPENROAD) tests/targets/utilization.tcl)
	$(call expect,pass,channels_good,env DEF=$(targets_cases)/channels_good.def LEFS="$(targets_fixture_lefs)" \
		$(TARGETS_OPENROAD) tests/targets/channels.tcl)
	$(call expect,fail,channels_wide,env DEF=$(targets_cases)/channels_wide.def LEFS="$(targets_fixture_lefs)" \
		$(TARGETS_OPENROAD) tests/targets/channels.tcl)
	$(call expect,pass,flat_good,python3 tests/targets/flat_verdict.py $(targets_cases)/flat_good.txt)
	$(call expect,fail,flat_hold_miss,python3 tests/targets/flat_verdict.py $(targets_cases)/flat_hold_miss.txt)
	$(call expect,fail,flat_missing_session,python3 tests/targets/flat_verdict.py $(targets_cases)/flat_missing_session.txt)
	$(call expect,fail,flat_unparsed,python3 tests/targets/flat_verdict.py $(targets_cases)/flat_unparsed.txt)
	$(call expect,fail,flat_untimed,python3 tests/targets/flat_verdict.py $(targets_cases)/flat_untimed.txt)
	$(call expect,fail,flat_no_untimed,python3 tests/targets/flat_verdict.py $(targets_cases)/flat_no_untimed.txt)
	$(call expect,fail,flat_missing,python3 tests/targets/flat_verdict.py $(targets_cases)/absent.txt)
	$(call expect,pass,partition_paths_good,$(call partition_paths_case,partition_paths_good.v,2))
	$(call expect,fail,partition_paths_straight,$(call partition_paths_case,partition_paths_straight.v,2))
	$(call expect,fail,partition_paths_count,$(call partition_paths_case,partition_paths_good.v,4))
	$(call expect,fail,partition_paths_missing,$(call partition_paths_case,absent.v,2))
	$(call expect,pass,latency_good,python3 tests/targets/latency.py $(targets_cases)/latency_good.log)
	$(call expect,fail,latency_soft_symbol_late,python3 tests/targets/latency.py $(targets_cases)/latency_soft_symbol_late.log)
	$(call expect,fail,latency_extrinsic_held,python3 tests/targets/latency.py $(targets_cases)/latency_extrinsic_held.log)
	$(call expect,fail,latency_unparsed,python3 tests/targets/latency.py $(targets_cases)/latency_unparsed.log)
	$(call expect,fail,latency_missing,python3 tests/targets/latency.py $(targets_cases)/latency_missing.log)
	$(call expect,pass,ir_split_good,python3 tests/targets/ir_split.py $(targets_cases)/ir_partition_good.json \
		$(targets_cases)/ir_top_good.json)
	$(call expect,fail,ir_split_top_over,python3 tests/targets/ir_split.py $(targets_cases)/ir_partition_good.json \
		$(targets_cases)/ir_top_over.json)
	$(call expect,fail,ir_split_no_rail,python3 tests/targets/ir_split.py $(targets_cases)/ir_partition_no_vss.json \
		$(targets_cases)/ir_top_good.json)
