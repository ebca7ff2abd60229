# Hand-off views of both levels in build/handoff/SET/LEVEL, taken from finished builds. The builds
# are hashed, never remade, so a set follows whatever its build folders hold.
# Included after flow/flow.mk and flow/top/top.mk.

# The frozen design by default. The ECO set takes the ECO partition, the frozen top's layout and
# the top's GDS streamed with the ECO partition (make eco-top):
#   make handoff HANDOFF_SET=eco
HANDOFF_SET ?= frozen
handoff_partition_dir.frozen := $(partition_dir)
handoff_partition_dir.eco := build/pic_partition_eco
handoff_partition_config.frozen := signoff/pic_partition.toml
handoff_partition_config.eco := signoff/pic_partition_eco.toml
handoff_partition_chains.frozen := $(partition_dir)/reports/4_scan_chains.txt
handoff_partition_chains.eco := build/pic_partition_eco/reports/6_eco_scan_chains.txt
HANDOFF_PARTITION_DIR ?= $(handoff_partition_dir.$(HANDOFF_SET))
HANDOFF_PARTITION_CONFIG ?= $(handoff_partition_config.$(HANDOFF_SET))
HANDOFF_PARTITION_CHAINS ?= $(handoff_partition_chains.$(HANDOFF_SET))
TOP_DIR ?= $(top_dir)
handoff_top_config.frozen := signoff/herderite_pic.toml
handoff_top_config.eco := signoff/herderite_pic_eco.toml
handoff_top_gds.frozen := $(TOP_DIR)/6_final.gds
handoff_top_gds.eco := build/herderite_pic_eco/6_final.gds
handoff_top_chains.frozen := $(TOP_DIR)/reports/5_cts_scan_chains.txt
handoff_top_chains.eco := build/herderite_pic_eco/reports/5_cts_scan_chains.txt
HANDOFF_TOP_CONFIG ?= $(handoff_top_config.$(HANDOFF_SET))
HANDOFF_TOP_GDS ?= $(handoff_top_gds.$(HANDOFF_SET))
HANDOFF_TOP_CHAINS ?= $(handoff_top_chains.$(HANDOFF_SET))
OPENROAD_HANDOFF ?= $(OPENROAD_BACKEND)

ifeq ($(HANDOFF_PARTITION_DIR),)
$(error HANDOFF_SET=$(HANDOFF_SET) needs HANDOFF_PARTITION_DIR and HANDOFF_PARTITION_CONFIG)
endif

handoff_dir := build/handoff/$(HANDOFF_SET)
handoff_work := $(handoff_dir)/work
handoff_partition_libs := $(foreach corner,ss tt ff,$(HANDOFF_PARTITION_DIR)/views/pic_partition_$(corner).lib)
handoff_partition_inputs := $(addprefix $(HANDOFF_PARTITION_DIR)/,6_final.gds 6_final.v 6_final.spef \
	views/pic_partition.lef) $(handoff_partition_libs) $(HANDOFF_PARTITION_CHAINS)
handoff_top_views := $(foreach corner,ss tt ff,$(handoff_work)/herderite_pic_$(corner).lib)
handoff_top_inputs := $(addprefix $(TOP_DIR)/,6_final.odb 6_final.v 6_final.spef 6_final.stamp) $(HANDOFF_TOP_GDS) \
	$(HANDOFF_TOP_CHAINS)
handoff_sdc = $(shell $(PYTHON_EXE) flow/handoff.py --list-sdc $(1))

.PHONY: handoff

handoff: $(handoff_dir)/pic_partition/README.md $(handoff_dir)/herderite_pic/README.md

# $(call require,FILES) names every missing input and stops.
define require
	@missing=0; for file in $(1); do \
	    [ -f "$$file" ] || { echo "handoff: $$file is missing"; missing=1; }; \
	done; \
	[ $$missing -eq 0 ] || { echo "handoff: the $(HANDOFF_SET) set cannot be built without the files above"; exit 1; }
endef

# partition, from its own views
handoff_partition_note := They are the partition's own views, from $(HANDOFF_PARTITION_DIR)/views.

$(handoff_work)/pic_partition.stamp: FORCE
	$(call require,$(handoff_partition_inputs) $(HANDOFF_PARTITION_CONFIG))
	$(call stamp,$(HANDOFF_PARTITION_DIR),$(handoff_partition_inputs) $(HANDOFF_PARTITION_CONFIG) \
		$(call handoff_sdc,$(HANDOFF_PARTITION_CONFIG)) flow/handoff.py flow/handoff.mk)

$(handoff_dir)/pic_partition/README.md: $(handoff_work)/pic_partition.stamp
	@$(PYTHON_EXE) flow/handoff.py --level pic_partition --config $(HANDOFF_PARTITION_CONFIG) \
		--build $(HANDOFF_PARTITION_DIR) --lef $(HANDOFF_PARTITION_DIR)/views/pic_partition.lef \
		--chains $(HANDOFF_PARTITION_CHAINS) \
		--libs $(handoff_partition_libs) --out $(@D) --view-note "$(handoff_partition_note)"

# The frozen top must have been built on the frozen partition's views, which its final stamp hashes.
# The ECO set keeps the frozen top, which its own sign-off configuration times on the ECO views.
$(handoff_work)/herderite_pic_views.stamp: FORCE
	$(call require,$(handoff_top_inputs) $(handoff_partition_libs))
	@for lib in $(if $(filter frozen,$(HANDOFF_SET)),$(filter %_ss.lib %_ff.lib,$(handoff_partition_libs))); do \
	    grep -q "^$$(sha256sum < $$lib | cut -d ' ' -f 1) " $(TOP_DIR)/6_final.stamp \
	        || { echo "handoff: $(TOP_DIR) was not built on $$lib"; exit 1; }; \
	done
	$(call stamp,$(TOP_DIR),$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.spef $(handoff_partition_libs) \
		flow/top/views.tcl flow/scripts/corners.tcl flow/scripts/dont_use.tcl flow/scripts/constraints.tcl $(top_sdc))

# top views, one corner a session
handoff_top_note := They were written by flow/top/views.tcl on the partition's view of the same corner, \
	from $(top_sdc) without its set_driving_cell lines.

$(handoff_work)/herderite_pic_%.lib: $(handoff_work)/herderite_pic_views.stamp
	$(call run,$(handoff_work)/herderite_pic_$*.log,env CORNER=$(shell echo $* | tr a-z A-Z) \
		ODB=$(TOP_DIR)/6_final.odb SPEF=$(TOP_DIR)/6_final.spef SDC_FILE=$(top_sdc) \
		PARTITION_LIB=$(HANDOFF_PARTITION_DIR)/views/pic_partition_$*.lib OUT_DIR=$(handoff_work) \
		$(OPENROAD_HANDOFF) flow/top/views.tcl)

$(handoff_work)/herderite_pic.lef: $(handoff_work)/herderite_pic_ss.lib
	@test -f $@ || { echo "handoff: $@ was not written with $<"; exit 1; }

$(handoff_work)/herderite_pic.stamp: $(handoff_top_views) $(handoff_work)/herderite_pic.lef FORCE
	$(call require,$(handoff_top_inputs) $(HANDOFF_TOP_CONFIG))
	$(call stamp,$(TOP_DIR),$(handoff_top_inputs) $(handoff_top_views) $(handoff_work)/herderite_pic.lef \
		$(HANDOFF_TOP_CONFIG) $(call handoff_sdc,$(HANDOFF_TOP_CONFIG)) flow/handoff.py flow/handoff.mk)

$(handoff_dir)/herderite_pic/README.md: $(handoff_work)/herderite_pic.stamp
	@$(PYTHON_EXE) flow/handoff.py --level herderite_pic --config $(HANDOFF_TOP_CONFIG) \
		--build $(TOP_DIR) --gds $(HANDOFF_TOP_GDS) --lef $(handoff_work)/herderite_pic.lef --libs $(handoff_top_views) \
		--chains $(HANDOFF_TOP_CHAINS) --out $(@D) \
		--view-note "$(handoff_top_note)"
