# Hold buffers of the top's tree and routed databases by endpoint class. Included after
# flow/top/top.mk, whose views and SDC it uses. The inputs are hashed rather than made, so that the
# report never rebuilds a level.

HOLD_OUT ?= $(top_dir)/reports
hold_stages := 5_cts 6_eco

# The ECO database is timed on the final stage's extraction, which is of the same routes.
hold_spef.5_cts :=
hold_spef.6_eco := $(top_dir)/6_final.spef

.PHONY: top-hold-report
.PRECIOUS: $(HOLD_OUT)/%_hold_buffers.stamp

top-hold-report: $(foreach stage,$(hold_stages),$(HOLD_OUT)/$(stage)_hold_buffers.rpt)
	@grep -h -A 7 "^class .* buffers  *endpoints" $^

$(HOLD_OUT)/%_hold_buffers.stamp: FORCE
	$(call stamp,,$(top_dir)/$*.odb $(hold_spef.$*) $(top_corner_views) flow/scripts/hold_buffers.tcl \
		$(openroad_stages) $(top_sdc))

$(HOLD_OUT)/%_hold_buffers.rpt: $(HOLD_OUT)/%_hold_buffers.stamp
	$(call run,$(HOLD_OUT)/$*_hold_buffers.log,env ODB=$(top_dir)/$*.odb SPEF="$(hold_spef.$*)" \
		SDC_FILES="$(top_sdc)" PARTITION_LIB=$(PARTITION_LIB) PARTITION_FAST_LIB=$(PARTITION_FAST_LIB) \
		OUT=$@ $(OPENROAD) flow/scripts/hold_buffers.tcl)
