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
eco-final: $(eco_partition_dir)/6_final.odb $(eco_partition_dir)/6_final.gds
eco-views: $(eco_partition_views)

# synthesis of the patched copy, as the frozen partition's
$(eco_partition_sources): $(eco_tree)

$(eco_partition_dir)/1_synth.stamp: $(eco_partition_sources) FORCE
	$(call stamp,$(PARTITION_PARAMS),$(eco_partition_sources) flow/scripts/synth.tcl flow/scripts/dont_use.tcl)

$(eco_partition_dir)/1_synth.v: $(eco_partition_dir)/1_synth.stamp
	$(call run,$(eco_partition_dir)/1_synth.log,env DESIGN=pic_partition PERIOD=814 \
		PARAMS="$(PARTITION_PARAMS)" BLACKBOXES="" SOURCES="$(eco_partition_sources)" \
		OUT_DIR=$(eco_partition_dir)/reports NETLIST=$@ $(YOSYS) -c flow/scripts/synth.tcl)
