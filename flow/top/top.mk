# Top level after synthesis: floorplan, power grid, placement, static IR, a picture, scan chains,
# clock tree, routing and the final database and GDS.
# Included after flow/flow.mk, whose stamp and run macros and top synthesis it uses.

PARTITION_LEF ?= $(partition_dir)/views/pic_partition.lef
PARTITION_LIB ?= $(partition_dir)/views/pic_partition_ss.lib
PARTITION_FAST_LIB ?= $(dir $(PARTITION_LIB))pic_partition_ff.lib
PARTITION_GDS ?= $(partition_dir)/6_final.gds
PARTITION_CHAINS ?= $(partition_dir)/reports/4_scan_chains.txt
top_sdc := constraints/herderite_pic.func.sdc
top_views := $(PARTITION_LEF) $(PARTITION_LIB)
top_corner_views := $(PARTITION_LIB) $(PARTITION_FAST_LIB)

# Cell power for static IR until the workload gives it, at TT with OpenSTA's default 10%
# activity: 89 mW for a placed partition and 39 mW for the synthesized top, each with
# about a quarter more for the clock tree, hold buffers and repair.
PARTITION_CELL_MW ?= 100
TOP_CELL_MW ?= 50

.PHONY: top-floorplan top-pdn top-place top-ir top-image top-scan top-cts top-route top-eco top-final

top-floorplan: $(top_dir)/2_floorplan.odb
top-pdn: $(top_dir)/3_pdn.odb
top-place: $(top_dir)/4_place.odb
top-ir: $(top_dir)/ir/ir_report.txt
top-image: $(top_dir)/4_place.png
top-scan: $(top_dir)/4_scan.odb
top-cts: $(top_dir)/5_cts.odb
top-route: $(top_dir)/6_route.odb
top-eco: $(top_dir)/6_eco.odb
top-final: $(top_dir)/6_final.odb $(top_dir)/6_final.gds $(top_dir)/6_final.png

# top floorplan: die, partitions, LLR buffers, keep-out, pins, taps
$(top_dir)/2_floorplan.stamp: $(top_dir)/1_synth.v $(top_views) FORCE
	$(call stamp,,$< $(top_views) flow/top/floorplan.tcl $(openroad_common) $(top_sdc))

$(top_dir)/2_floorplan.odb: $(top_dir)/2_floorplan.stamp
	$(call run,$(top_dir)/2_floorplan.log,env RESULTS=$(top_dir) SDC_FILES="$(top_sdc)" \
		PARTITION_LEF=$(PARTITION_LEF) PARTITION_LIB=$(PARTITION_LIB) $(OPENROAD) flow/top/floorplan.tcl)

# top power grid
$(top_dir)/3_pdn.stamp: $(top_dir)/2_floorplan.odb FORCE
	$(call stamp,,$< flow/top/pdn.tcl $(openroad_common))

$(top_dir)/3_pdn.odb: $(top_dir)/3_pdn.stamp
	$(call run,$(top_dir)/3_pdn.log,env RESULTS=$(top_dir) $(OPENROAD) flow/top/pdn.tcl)

# top placement, SS timing and global route
$(top_dir)/4_place.stamp: $(top_dir)/3_pdn.odb $(PARTITION_LIB) FORCE
	$(call stamp,,$< $(PARTITION_LIB) flow/top/place.tcl $(openroad_common) $(top_sdc))

$(top_dir)/4_place.odb: $(top_dir)/4_place.stamp
	$(call run,$(top_dir)/4_place.log,env RESULTS=$(top_dir) SDC_FILES="$(top_sdc)" \
		PARTITION_LIB=$(PARTITION_LIB) $(OPENROAD) flow/top/place.tcl)

# static IR of the first floorplan's grid
$(top_dir)/ir/ir_report.stamp: $(top_dir)/3_pdn.odb FORCE
	$(call stamp,$(PARTITION_CELL_MW) $(TOP_CELL_MW),$< flow/top/ir.tcl)

$(top_dir)/ir/ir_report.txt: $(top_dir)/ir/ir_report.stamp
	$(call run,$(top_dir)/ir.log,env RESULTS=$(top_dir) PARTITION_CELL_MW=$(PARTITION_CELL_MW) \
		TOP_CELL_MW=$(TOP_CELL_MW) $(OPENROAD) flow/top/ir.tcl)

$(top_dir)/4_place.png: $(top_dir)/4_place.odb flow/top/image.py
	$(call run,$(top_dir)/4_place_image.log,$(PYTHON_EXE) flow/top/image.py $(top_dir)/4_place.def \
		$(PARTITION_LEF) $@)

$(top_dir)/6_final.png: $(top_dir)/6_final.odb flow/top/image.py
	$(call run,$(top_dir)/6_final_image.log,$(PYTHON_EXE) flow/top/image.py $(top_dir)/6_final.def \
		$(PARTITION_LEF) $@)

# top scan chains, stitched by location, with lockup latches at the partition crossings
$(top_dir)/4_scan.stamp: $(top_dir)/4_place.odb $(PARTITION_LIB) $(PARTITION_CHAINS) FORCE
	$(call stamp,,$< $(PARTITION_LIB) $(PARTITION_CHAINS) flow/top/scan.tcl flow/scripts/libraries.tcl \
		flow/scripts/dont_use.tcl)

$(top_dir)/4_scan.odb: $(top_dir)/4_scan.stamp
	$(call run,$(top_dir)/4_scan.log,env RESULTS=$(top_dir) PARTITION_LIB=$(PARTITION_LIB) \
		PARTITION_CHAINS=$(PARTITION_CHAINS) $(OPENROAD_BACKEND) flow/top/scan.tcl)

# top clock tree and repair at SS and FF
$(top_dir)/5_cts.stamp: $(top_dir)/4_scan.odb $(top_corner_views) FORCE
	$(call stamp,,$< $(top_corner_views) flow/top/cts.tcl flow/scripts/clock_tree.tcl $(openroad_stages) $(top_sdc))

$(top_dir)/5_cts.odb: $(top_dir)/5_cts.stamp
	$(call run,$(top_dir)/5_cts.log,env RESULTS=$(top_dir) SDC_FILES="$(top_sdc)" PARTITION_LIB=$(PARTITION_LIB) \
		PARTITION_FAST_LIB=$(PARTITION_FAST_LIB) $(OPENROAD_BACKEND) flow/top/cts.tcl)

# top global and detailed routing, and fill
$(top_dir)/6_route.stamp: $(top_dir)/5_cts.odb $(top_corner_views) FORCE
	$(call stamp,,$< $(top_corner_views) flow/top/route.tcl $(openroad_stages) $(top_sdc))

$(top_dir)/6_route.odb: $(top_dir)/6_route.stamp
	$(call run,$(top_dir)/6_route.log,env RESULTS=$(top_dir) SDC_FILES="$(top_sdc)" PARTITION_LIB=$(PARTITION_LIB) \
		PARTITION_FAST_LIB=$(PARTITION_FAST_LIB) $(OPENROAD_BACKEND) flow/top/route.tcl)

# ECO on the routed database: the last setup and hold misses, by sizing and hold buffers, with
# only the changed nets routed again. With nothing to mend it passes the database on unchanged.
$(top_dir)/6_eco.stamp: $(top_dir)/6_route.odb $(top_corner_views) FORCE
	$(call stamp,,$< $(top_corner_views) flow/top/eco.tcl $(openroad_stages) $(top_sdc))

$(top_dir)/6_eco.odb: $(top_dir)/6_eco.stamp
	$(call run,$(top_dir)/6_eco.log,env RESULTS=$(top_dir) SDC_FILES="$(top_sdc)" PARTITION_LIB=$(PARTITION_LIB) \
		PARTITION_FAST_LIB=$(PARTITION_FAST_LIB) $(OPENROAD_BACKEND) flow/top/eco.tcl)

# top final database, DEF, netlist, SPEF and extracted timing
$(top_dir)/6_final.stamp: $(top_dir)/6_eco.odb $(top_corner_views) FORCE
	$(call stamp,,$< $(top_corner_views) flow/top/finish.tcl $(openroad_stages) $(top_sdc))

$(top_dir)/6_final.odb: $(top_dir)/6_final.stamp
	$(call run,$(top_dir)/6_final.log,env RESULTS=$(top_dir) SDC_FILES="$(top_sdc)" PARTITION_LIB=$(PARTITION_LIB) \
		PARTITION_FAST_LIB=$(PARTITION_FAST_LIB) $(OPENROAD_BACKEND) flow/top/finish.tcl)

# The top's GDS takes the partitions from the partition's own GDS and the cells from the platform.
# The LLR buffers stay empty as black boxes, as the partition's SRAMs do.
$(top_dir)/6_final_gds.stamp: $(top_dir)/6_final.odb $(PARTITION_GDS) $(PARTITION_LEF) FORCE
	$(call stamp,,$(top_dir)/6_final.def $(PARTITION_GDS) $(PARTITION_LEF) flow/top/stream.py $(partition_lefs) \
		$(partition_cell_gds))

# $(call top_stream,PARTITION_LEF,PARTITION_GDS) streams the top's final DEF into the target
define top_stream
	$(call run,$(@D)/6_final_gds.log,$(KLAYOUT) -zz -r flow/top/stream.py -rd design=herderite_pic \
		-rd def_file=$(top_dir)/6_final.def -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		-rd lef_files="$(partition_lefs) $(abspath $(1))" -rd gds_files="$(2) $(partition_cell_gds)" \
		-rd allow_empty="fakeram_.*" -rd out_file=$@)
endef

$(top_dir)/6_final.gds: $(top_dir)/6_final_gds.stamp
	$(call top_stream,$(PARTITION_LEF),$(PARTITION_GDS))

# Clock arrival per register group at SS, TT and FF: the tree stage on placement estimates, the
# final database on its extraction. The inputs are hashed rather than made.
PARTITION_TYPICAL_LIB ?= $(dir $(PARTITION_LIB))pic_partition_tt.lib
clock_report_libs := $(PARTITION_LIB) $(PARTITION_TYPICAL_LIB) $(PARTITION_FAST_LIB)
clock_spef.5_cts :=
clock_spef.6_final := $(top_dir)/6_final.spef $(top_dir)/6_final.spef $(top_dir)/6_final.spef

.PHONY: top-clock-report
.PRECIOUS: $(top_dir)/reports/%_clocks.stamp

top-clock-report: $(top_dir)/reports/5_cts_clocks.rpt $(top_dir)/reports/6_final_clocks.rpt
	@cat $^

$(top_dir)/reports/%_clocks.stamp: FORCE
	$(call stamp,,$(top_dir)/$*.odb $(clock_spef.$*) $(clock_report_libs) flow/scripts/clock_report.tcl \
		$(openroad_stages) $(top_sdc))

$(top_dir)/reports/%_clocks.rpt: $(top_dir)/reports/%_clocks.stamp
	$(call run,$(top_dir)/reports/$*_clocks.log,env ODB=$(top_dir)/$*.odb SDC_FILES="$(top_sdc)" \
		CORNERS="SS TT FF" PARTITION_LIBS="$(clock_report_libs)" SPEF="$(clock_spef.$*)" OUT=$@ \
		$(OPENROAD) flow/scripts/clock_report.tcl)
