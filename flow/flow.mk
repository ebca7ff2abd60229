# Implementation flow, one script and one checkpoint per stage. A stage runs again only when the
# content of its inputs changes: each stage has a stamp of their hashes, rewritten only on a change.

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

OPENROAD ?= openroad -exit -no_init -threads 4
OPENROAD_BACKEND ?= openroad -exit -no_init -threads 12
KLAYOUT ?= klayout
YOSYS ?= yosys
PYTHON_EXE ?= python3

PARTITION_SOURCES ?= $(sort $(wildcard rtl/partition/*.sv)) $(sort $(wildcard rtl/common/*.sv))
PARTITION_PARAMS ?=
TOP_SOURCES ?= $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/common/*.sv)) $(PARTITION_SOURCES)

partition_dir := build/pic_partition
top_dir := build/herderite_pic
partition_sdc := constraints/pic_partition.drivers.sdc constraints/pic_partition.func.sdc
openroad_common := flow/scripts/libraries.tcl flow/scripts/dont_use.tcl flow/scripts/constraints.tcl
openroad_stages := flow/scripts/corners.tcl flow/scripts/dont_use.tcl flow/scripts/constraints.tcl flow/scripts/stages.tcl
partition_views := $(foreach corner,ss tt ff,$(partition_dir)/views/pic_partition_$(corner).lib) \
	$(partition_dir)/views/pic_partition.lef

.PHONY: partition-synth partition-floorplan partition-pdn partition-place partition-image flow-ci top-synth FORCE
.PHONY: partition-scan partition-cts partition-route partition-eco partition-final partition-views partition-scan-check
FORCE:

partition-synth: $(partition_dir)/1_synth.v
partition-floorplan: $(partition_dir)/2_floorplan.odb
partition-pdn: $(partition_dir)/3_pdn.odb
partition-place: $(partition_dir)/4_place.odb
partition-image: $(partition_dir)/4_place.png
partition-scan: $(partition_dir)/4_scan.odb
partition-cts: $(partition_dir)/5_cts.odb
partition-route: $(partition_dir)/6_route.odb
partition-eco: $(partition_dir)/6_eco.odb
partition-final: $(partition_dir)/6_final.odb $(partition_dir)/6_final.gds $(partition_dir)/6_final.png
partition-views: $(partition_views)
partition-scan-check: $(partition_dir)/scan_check/scan_flush.done
top-synth: $(top_dir)/1_synth.v

# CI takes the partition through global placement. The stages stop on a constraint that matches
# nothing, an SRAM outside the core or on another, an unconnected supply pin, and an endpoint
# that check_setup finds untimed.
flow-ci: $(partition_dir)/4_1_global_place.odb

# $(call stamp,SETTINGS,FILES) writes the hashes of FILES and the settings to the target, and
# keeps the old file, with its date, when nothing changed.
define stamp
	@mkdir -p $(@D)
	@{ echo '$(1)'; sha256sum $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call run,LOG,COMMAND) runs a stage into its log and shows the log's tail when it fails.
# The log ends with a checksum of each output (flow/scripts/checksums.sh), so that two builds can be
# compared stage by stage by reading their logs (flow/scripts/compare_builds.sh).
define run
	@echo "running $(notdir $@)"
	@mkdir -p $(dir $(1)) && touch $(1).start
	@$(2) > $(1) 2>&1 || { tail -n 30 $(1); echo "failed, see $(1)"; exit 1; }
	@flow/scripts/checksums.sh $(1).start $@ >> $(1) && rm -f $(1).start
endef

# Checksums of a whole build, to compare it with another (flow/scripts/compare_builds.sh): the
# stage logs' lines, and the DEF of each database, whose bytes can differ where the layout does not.
# make compare-release compares this build with the list that the release build left in runs/.
RELEASE_CHECKSUMS ?= runs/r20_checksums.txt
.PHONY: build-checksums compare-release
build-checksums:
	flow/scripts/odb_contents.sh build 4 > build/contents.txt
	flow/scripts/compare_builds.sh --list build > build/checksums.txt

compare-release: build-checksums
	flow/scripts/compare_builds.sh $(RELEASE_CHECKSUMS) build > build/compare_release.txt; \
	    rc=$$?; cat build/compare_release.txt; exit $$rc

# partition synthesis
$(partition_dir)/1_synth.stamp: FORCE
	$(call stamp,$(PARTITION_PARAMS),$(PARTITION_SOURCES) flow/scripts/synth.tcl flow/scripts/dont_use.tcl)

$(partition_dir)/1_synth.v: $(partition_dir)/1_synth.stamp
	$(call run,$(partition_dir)/1_synth.log,env DESIGN=pic_partition PERIOD=814 \
		PARAMS="$(PARTITION_PARAMS)" BLACKBOXES="" SOURCES="$(PARTITION_SOURCES)" \
		OUT_DIR=$(partition_dir)/reports NETLIST=$@ $(YOSYS) -c flow/scripts/synth.tcl)

# partition floorplan: outline, SRAMs, pins, taps
$(partition_dir)/2_floorplan.stamp: $(partition_dir)/1_synth.v FORCE
	$(call stamp,,$< flow/partition/floorplan.tcl $(openroad_common) $(partition_sdc))

$(partition_dir)/2_floorplan.odb: $(partition_dir)/2_floorplan.stamp
	$(call run,$(partition_dir)/2_floorplan.log,env RESULTS=$(partition_dir) SDC_FILES="$(partition_sdc)" \
		$(OPENROAD) flow/partition/floorplan.tcl)

# partition power grid
$(partition_dir)/3_pdn.stamp: $(partition_dir)/2_floorplan.odb FORCE
	$(call stamp,,$< flow/partition/pdn.tcl $(openroad_common))

$(partition_dir)/3_pdn.odb: $(partition_dir)/3_pdn.stamp
	$(call run,$(partition_dir)/3_pdn.log,env RESULTS=$(partition_dir) $(OPENROAD) flow/partition/pdn.tcl)

# partition scan swap and global placement
$(partition_dir)/4_1_global_place.stamp: $(partition_dir)/3_pdn.odb FORCE
	$(call stamp,,$< flow/partition/global_place.tcl flow/scripts/port_registers.tcl $(openroad_common) $(partition_sdc))

$(partition_dir)/4_1_global_place.odb: $(partition_dir)/4_1_global_place.stamp
	$(call run,$(partition_dir)/4_1_global_place.log,env RESULTS=$(partition_dir) SDC_FILES="$(partition_sdc)" \
		$(OPENROAD) flow/partition/global_place.tcl)

# partition repair, legal placement and timing
$(partition_dir)/4_place.stamp: $(partition_dir)/4_1_global_place.odb FORCE
	$(call stamp,,$< flow/partition/place.tcl $(openroad_common) $(partition_sdc))

$(partition_dir)/4_place.odb: $(partition_dir)/4_place.stamp
	$(call run,$(partition_dir)/4_place.log,env RESULTS=$(partition_dir) SDC_FILES="$(partition_sdc)" \
		$(OPENROAD) flow/partition/place.tcl)

# picture of the placed partition, drawn by KLayout's Python module
$(partition_dir)/4_place.png: $(partition_dir)/4_place.odb flow/scripts/image.py
	$(call run,$(partition_dir)/4_place_image.log,$(PYTHON_EXE) flow/scripts/image.py $(partition_dir)/4_place.def $@)

# top synthesis, with the partition as a black box
$(top_dir)/1_synth.stamp: FORCE
	$(call stamp,,$(TOP_SOURCES) flow/scripts/synth.tcl flow/scripts/dont_use.tcl)

$(top_dir)/1_synth.v: $(top_dir)/1_synth.stamp
	$(call run,$(top_dir)/1_synth.log,env DESIGN=herderite_pic PERIOD=814 PARAMS="" \
		BLACKBOXES=pic_partition KEEP_REGISTERS=1 SOURCES="$(TOP_SOURCES)" \
		OUT_DIR=$(top_dir)/reports NETLIST=$@ $(YOSYS) -c flow/scripts/synth.tcl)

# partition scan chains, stitched by location
$(partition_dir)/4_scan.stamp: $(partition_dir)/4_place.odb FORCE
	$(call stamp,,$< flow/partition/scan.tcl flow/scripts/libraries.tcl flow/scripts/dont_use.tcl)

$(partition_dir)/4_scan.odb: $(partition_dir)/4_scan.stamp
	$(call run,$(partition_dir)/4_scan.log,env RESULTS=$(partition_dir) $(OPENROAD_BACKEND) flow/partition/scan.tcl)

# the chain list is written with the scan database
$(partition_dir)/reports/4_scan_chains.txt: $(partition_dir)/4_scan.odb

# partition clock tree and repair at SS and FF
$(partition_dir)/5_cts.stamp: $(partition_dir)/4_scan.odb FORCE
	$(call stamp,,$< flow/partition/cts.tcl $(openroad_stages) $(partition_sdc))

$(partition_dir)/5_cts.odb: $(partition_dir)/5_cts.stamp
	$(call run,$(partition_dir)/5_cts.log,env RESULTS=$(partition_dir) SDC_FILES="$(partition_sdc)" \
		$(OPENROAD_BACKEND) flow/partition/cts.tcl)

# partition global and detailed routing, and fill
$(partition_dir)/6_route.stamp: $(partition_dir)/5_cts.odb FORCE
	$(call stamp,,$< flow/partition/route.tcl $(openroad_stages) $(partition_sdc))

$(partition_dir)/6_route.odb: $(partition_dir)/6_route.stamp
	$(call run,$(partition_dir)/6_route.log,env RESULTS=$(partition_dir) SDC_FILES="$(partition_sdc)" \
		$(OPENROAD_BACKEND) flow/partition/route.tcl)

# partition ECO on the routed database
$(partition_dir)/6_eco.stamp: $(partition_dir)/6_route.odb FORCE
	$(call stamp,,$< flow/partition/eco.tcl flow/scripts/eco_route.tcl $(openroad_stages) $(partition_sdc))

$(partition_dir)/6_eco.odb: $(partition_dir)/6_eco.stamp
	$(call run,$(partition_dir)/6_eco.log,env RESULTS=$(partition_dir) SDC_FILES="$(partition_sdc)" \
		$(OPENROAD_BACKEND) flow/partition/eco.tcl)

# partition final database, DEF, netlist, SPEF and extracted timing
$(partition_dir)/6_final.stamp: $(partition_dir)/6_eco.odb FORCE
	$(call stamp,,$< flow/partition/finish.tcl $(openroad_stages) $(partition_sdc))

$(partition_dir)/6_final.odb: $(partition_dir)/6_final.stamp
	$(call run,$(partition_dir)/6_final.log,env RESULTS=$(partition_dir) FINISH_INPUT=6_eco.odb SDC_FILES="$(partition_sdc)" \
		$(OPENROAD_BACKEND) flow/partition/finish.tcl)

# The GDS takes the cells' layouts from the platform, and the SRAMs stay empty as black boxes.
partition_lefs := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef
partition_cell_gds := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The GDS is hashed against its inputs' content, like the stages, since a checkout laid anew gives
# every script a new date.
$(partition_dir)/6_final_gds.stamp: $(partition_dir)/6_final.odb FORCE
	$(call stamp,,$(partition_dir)/6_final.def flow/scripts/stream.py $(partition_lefs) $(partition_cell_gds))

$(partition_dir)/6_final.gds: $(partition_dir)/6_final_gds.stamp
	$(call run,$(partition_dir)/6_final_gds.log,$(KLAYOUT) -zz -r flow/scripts/stream.py -rd design=pic_partition \
		-rd def_file=$(partition_dir)/6_final.def -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		-rd lef_files="$(partition_lefs)" -rd gds_files="$(partition_cell_gds)" -rd allow_empty="fakeram_.*" \
		-rd out_file=$@)

# picture of the routed partition
$(partition_dir)/6_final.png: $(partition_dir)/6_final.odb flow/partition/image.py
	$(call run,$(partition_dir)/6_final_image.log,$(PYTHON_EXE) flow/partition/image.py $(partition_dir)/6_final.def $@)

# Partition views, one corner a session, from the functional SDC without the port drivers.
$(partition_dir)/views/views.stamp: $(partition_dir)/6_final.odb FORCE
	$(call stamp,,$< flow/partition/views.tcl flow/scripts/corners.tcl flow/scripts/dont_use.tcl \
		flow/scripts/constraints.tcl constraints/pic_partition.func.sdc)

$(partition_dir)/views/pic_partition_%.lib: $(partition_dir)/views/views.stamp
	$(call run,$(partition_dir)/views/pic_partition_$*.log,env RESULTS=$(partition_dir) CORNER=$(shell echo $* | tr a-z A-Z) \
		SDC_FILES=constraints/pic_partition.func.sdc $(OPENROAD_BACKEND) flow/partition/views.tcl)

$(partition_dir)/views/pic_partition.lef: $(partition_dir)/views/pic_partition_ss.lib

# Scan shift through every chain of the final netlist.
$(partition_dir)/scan_check/scan_flush.done: $(partition_dir)/6_final.odb $(wildcard tests/scan/*)
	$(call run,$(partition_dir)/scan_check.log,tests/scan/run.sh $(partition_dir)/6_final.v \
		$(partition_dir)/reports/4_scan_chains.txt $(partition_dir)/scan_check)
	@touch $@
