# ============================================================================
# pct_engine.mk : make rules for the engine through placement
# ============================================================================

ENGINE_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
ENGINE_CONFIG  := $(ENGINE_ROOT)/flow/pct_engine/setup.mk
ENGINE_WORK    := $(ENGINE_ROOT)/build/pct_engine
ENGINE_VARIANT ?= base
ENGINE_RESULTS := $(ENGINE_WORK)/results/asap7/pct_engine/$(ENGINE_VARIANT)
ENGINE_REPORTS := $(ENGINE_WORK)/reports/asap7/pct_engine/$(ENGINE_VARIANT)
ENGINE_STAMPS  := $(ENGINE_WORK)/stamps/$(ENGINE_VARIANT)

# ============================================================================
# Flow settings
# ============================================================================
# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 and the other flops without an SDFH twin are barred, so that
# every register maps to DFFHQN.
ENGINE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQNx1_*
ENGINE_RTL      ?= $(addprefix $(ENGINE_ROOT)/rtl/, \
    pct_pkg.sv pct_clock_gate.sv pct_crc32c.sv pct_decoder.sv pct_repeater.sv \
    pct_station.sv pct_distributor.sv pct_sequencer.sv pct_collector.sv pct_engine.sv)

# The slice enters as its abstract: LEF, and Liberty at SS and FF.
ENGINE_DEFAULT_VIEWS := $(ENGINE_ROOT)/build/pct_slice/views
ENGINE_SLICE_VIEWS   ?= $(ENGINE_DEFAULT_VIEWS)
ENGINE_SLICE_LEF     := $(ENGINE_SLICE_VIEWS)/pct_slice.lef
ENGINE_SLICE_LIBS    := $(ENGINE_SLICE_VIEWS)/pct_slice_ss.lib $(ENGINE_SLICE_VIEWS)/pct_slice_ff.lib \
    $(ENGINE_SLICE_VIEWS)/pct_slice_ss.mean $(ENGINE_SLICE_VIEWS)/pct_slice_ff.mean
ENGINE_SLICE_GDS     ?= $(ENGINE_ROOT)/build/pct_slice/results/asap7/pct_slice/base/6_final.gds

# The flow times the slices against copies of their views whose input
# setup and hold constraints are raised to the slice port budgets, so that
# repair holds every path into a slice to its budget in each placement
# (scripts/budget_views.py). Sign-off and flat timing read the real views.
ENGINE_BUDGET_SET   ?= rebudget
ENGINE_BUDGET_VIEWS := $(ENGINE_WORK)/views_budget/$(ENGINE_VARIANT)

ENGINE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(ENGINE_CONFIG) WORK_HOME=$(ENGINE_WORK) \
    FLOW_VARIANT=$(ENGINE_VARIANT) NUM_CORES=4 \
    ENGINE_RTL="$(ENGINE_RTL)" ENGINE_SLICE_VIEWS=$(ENGINE_SLICE_VIEWS) \
    ENGINE_TIMING_VIEWS=$(ENGINE_BUDGET_VIEWS) \
    ENGINE_SLICE_GDS=$(ENGINE_SLICE_GDS) \
    DONT_USE_CELLS="$(ENGINE_DONT_USE)"

# ============================================================================
# Content stamps
# ============================================================================
# A stage reruns when the content of its inputs or settings changes, not
# their dates. Each stamp holds a hash and is rewritten only when it differs.
ENGINE_TCL          = $(ENGINE_ROOT)/flow/pct_engine
ENGINE_SYNTH_IN     = $(ENGINE_RTL) $(ENGINE_ROOT)/constraints/pct_engine.sdc $(ENGINE_CONFIG) \
    $(ENGINE_SLICE_LIBS) $(ENGINE_ROOT)/constraints/pct_slice_budgets.tcl \
    $(ENGINE_ROOT)/scripts/budget_views.py
ENGINE_FLOORPLAN_IN = $(ENGINE_SLICE_LEF) $(addprefix $(ENGINE_TCL)/, band.tcl outline.tcl \
    floorplan.tcl post_floorplan.tcl keepouts.tcl pdn.tcl post_pdn.tcl) \
    $(ENGINE_ROOT)/flow/common/scan.tcl $(ENGINE_ROOT)/flow/common/checks.tcl
ENGINE_PLACE_IN     = $(ENGINE_TCL)/post_place.tcl $(ENGINE_ROOT)/flow/common/repair_limits.tcl \
    $(ENGINE_ROOT)/flow/common/scan.tcl $(ENGINE_ROOT)/flow/common/checks.tcl
ENGINE_REPORT_IN    = $(addprefix $(ENGINE_TCL)/, band.tcl report.tcl picture.tcl)
ENGINE_CTS_IN       = $(addprefix $(ENGINE_TCL)/, pre_clock.tcl clock.tcl) \
    $(ENGINE_ROOT)/scripts/strip_tree_paths.py
ENGINE_GRT_IN       = $(ENGINE_TCL)/pre_route.tcl $(ENGINE_TCL)/post_route.tcl $(ENGINE_TCL)/port_hold.tcl \
    $(ENGINE_ROOT)/flow/common/repair_limits.tcl
ENGINE_ECO_IN       = $(ENGINE_TCL)/eco.tcl $(ENGINE_TCL)/late_sdc.tcl $(ENGINE_ROOT)/flow/common/eco_swap.tcl \
    $(ENGINE_ROOT)/flow/common/eco_apply.tcl
ENGINE_FINAL_IN     = $(ENGINE_TCL)/final.tcl $(ENGINE_TCL)/report_stage.tcl $(ENGINE_TCL)/late_sdc.tcl \
    $(ENGINE_ROOT)/flow/common/report_stage.tcl $(ENGINE_SLICE_GDS)

define engine_hash
	@mkdir -p $(dir $@)
	@for file in $(1); do \
	    test -f $$file || { echo "$(notdir $@): missing input $$file" >&2; exit 1; }; \
	done
	@{ sha256sum $(sort $(1)) | sed 's| .*/| |'; echo '$(ENGINE_DONT_USE) $(ENGINE_BUDGET_SET)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: engine-hash-force
engine-hash-force:

$(ENGINE_STAMPS)/synth.hash: engine-hash-force
	$(call engine_hash,$(ENGINE_SYNTH_IN))
$(ENGINE_STAMPS)/floorplan.hash: engine-hash-force
	$(call engine_hash,$(ENGINE_FLOORPLAN_IN))
$(ENGINE_STAMPS)/place.hash: engine-hash-force
	$(call engine_hash,$(ENGINE_PLACE_IN))
$(ENGINE_STAMPS)/report.hash: engine-hash-force
	$(call engine_hash,$(ENGINE_REPORT_IN))
$(ENGINE_STAMPS)/cts.hash: engine-hash-force
	$(call engine_hash,$(ENGINE_CTS_IN))
$(ENGINE_STAMPS)/grt.hash: engine-hash-force
	$(call engine_hash,$(ENGINE_GRT_IN))
$(ENGINE_STAMPS)/eco.hash: engine-hash-force
	$(call engine_hash,$(ENGINE_ECO_IN))
$(ENGINE_STAMPS)/final.hash: engine-hash-force
	$(call engine_hash,$(ENGINE_FINAL_IN))

# The slice's own rules build its views first, where they are included and
# the engine reads the routed or the placed views.
.SECONDEXPANSION:
ENGINE_SLICE_DEPS = $(if $(SLICE_STAMPS), \
    $(if $(filter $(ENGINE_DEFAULT_VIEWS),$(ENGINE_SLICE_VIEWS)),$(SLICE_STAMPS)/views.done) \
    $(if $(filter $(SLICE_PLACED_VIEWS),$(ENGINE_SLICE_VIEWS)),$(SLICE_STAMPS)/views_placed.done))

# ============================================================================
# Stages
# ============================================================================
$(ENGINE_STAMPS)/synth.hash: | $$(ENGINE_SLICE_DEPS)

# The slice's views come first, but the engine reruns only when their
# content changes, which synth.hash (Liberty), floorplan.hash (LEF) and
# final.hash (GDS) follow.
$(ENGINE_STAMPS)/synth.done: $(ENGINE_STAMPS)/synth.hash | $$(ENGINE_SLICE_DEPS)
	$(PYTHON) $(ENGINE_ROOT)/scripts/budget_views.py \
	    --budgets $(ENGINE_ROOT)/constraints/pct_slice_budgets.tcl --set $(ENGINE_BUDGET_SET) \
	    --sdc $(ENGINE_ROOT)/constraints/pct_engine.sdc --views $(ENGINE_SLICE_VIEWS) \
	    --out $(ENGINE_BUDGET_VIEWS) ss ff
	$(ENGINE_ORFS) clean_synth
	$(ENGINE_ORFS) synth
	touch $@

$(ENGINE_STAMPS)/floorplan.done: $(ENGINE_STAMPS)/synth.done $(ENGINE_STAMPS)/floorplan.hash
	$(ENGINE_ORFS) do-floorplan
	touch $@

$(ENGINE_STAMPS)/place.done: $(ENGINE_STAMPS)/floorplan.done $(ENGINE_STAMPS)/place.hash
	$(ENGINE_ORFS) do-place
	touch $@

$(ENGINE_STAMPS)/report.done: $(ENGINE_STAMPS)/place.done $(ENGINE_STAMPS)/report.hash
	$(ENGINE_ORFS) run RUN_SCRIPT=$(ENGINE_TCL)/report.tcl \
	    RUN_LOG_NAME_STEM=3_report_place REPORT_ODB=$(ENGINE_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen $(ENGINE_ORFS) run RUN_LOG_NAME_STEM=3_picture \
	    RUN_SCRIPT=$(ENGINE_TCL)/picture.tcl \
	    PICTURE_ODB=$(ENGINE_RESULTS)/3_place.odb PICTURE_PNG=$(ENGINE_WORK)/pct_engine_placed.png
	cp $(ENGINE_RESULTS)/3_place.odb $(ENGINE_WORK)/placed.odb
	touch $@

# From the tree on, the flow holds the slow and the fast corner.
ENGINE_LATE_ORFS = $(ENGINE_ORFS) ENGINE_CORNERS=slow_fast

define engine_report
	$(ENGINE_LATE_ORFS) run RUN_SCRIPT=$(ENGINE_TCL)/report_stage.tcl \
	    RUN_LOG_NAME_STEM=$(1)_report REPORT_STAGE=$(1) REPORT_ODB=$(2) \
	    REPORT_SDC=$(ENGINE_ROOT)/constraints/pct_engine.sdc REPORT_PARASITICS=$(3) $(4)
	cat $(ENGINE_REPORTS)/$(1)_summary.rpt
endef

ENGINE_PLAIN_VIEWS = $(ENGINE_WORK)/views_plain/$(ENGINE_VARIANT)

$(ENGINE_STAMPS)/cts.done: $(ENGINE_STAMPS)/place.done $(ENGINE_STAMPS)/cts.hash
	mkdir -p $(ENGINE_PLAIN_VIEWS)
	for corner in ss ff; do \
	    $(PYTHON) $(ENGINE_ROOT)/scripts/strip_tree_paths.py $(ENGINE_BUDGET_VIEWS)/pct_slice_$$corner.lib \
	        $(ENGINE_PLAIN_VIEWS)/pct_slice_$$corner.lib; \
	done
	$(ENGINE_LATE_ORFS) clean_cts
	$(ENGINE_LATE_ORFS) do-cts ENGINE_CORNER_VIEWS=$(ENGINE_PLAIN_VIEWS)
	$(call engine_report,4_cts,$(ENGINE_RESULTS)/4_cts.odb,placement)
	touch $@

$(ENGINE_STAMPS)/grt.done: $(ENGINE_STAMPS)/cts.done $(ENGINE_STAMPS)/grt.hash
	$(ENGINE_LATE_ORFS) clean_route
	$(ENGINE_LATE_ORFS) do-grt
	$(call engine_report,5_1_grt,$(ENGINE_RESULTS)/5_1_grt.odb,global_route)
	touch $@

# Detailed routing is most of the engine's run time and takes ten threads.
# Its session ends with a hold repair on the extracted routes (post_drt.tcl).
$(ENGINE_STAMPS)/route.done: $(ENGINE_STAMPS)/grt.done
	$(ENGINE_LATE_ORFS) NUM_CORES=10 POST_DETAIL_ROUTE_TCL=$(ENGINE_TCL)/post_drt.tcl POST_DRT_HOLD_MARGIN=5 \
	    do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ENGINE_RESULTS)/5_route.odb $(ENGINE_RESULTS)/5_route_routed.odb
	touch $@

# Engineering change on the routed database: swaps that keep every wire.
$(ENGINE_STAMPS)/eco.done: $(ENGINE_STAMPS)/route.done $(ENGINE_STAMPS)/eco.hash
	$(ENGINE_LATE_ORFS) run RUN_SCRIPT=$(ENGINE_TCL)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_IN_ODB=$(ENGINE_RESULTS)/5_route_routed.odb ECO_SWAPS=$(ENGINE_RESULTS)/eco_swaps.txt \
	    ECO_SDC=$(ENGINE_ROOT)/constraints/pct_engine.sdc
	$(ENGINE_LATE_ORFS) run RUN_SCRIPT=$(ENGINE_ROOT)/flow/common/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply \
	    ECO_IN_ODB=$(ENGINE_RESULTS)/5_route_routed.odb ECO_SWAPS=$(ENGINE_RESULTS)/eco_swaps.txt \
	    ECO_OUT_ODB=$(ENGINE_RESULTS)/5_route.odb
	grep -E "FLW-097[023]" $(ENGINE_WORK)/logs/asap7/pct_engine/$(ENGINE_VARIANT)/5_4_eco.log $(ENGINE_WORK)/logs/asap7/pct_engine/$(ENGINE_VARIANT)/5_5_eco_apply.log
	touch $@

$(ENGINE_STAMPS)/final.done: $(ENGINE_STAMPS)/eco.done $(ENGINE_STAMPS)/final.hash
	$(ENGINE_LATE_ORFS) do-finish
	$(ENGINE_LATE_ORFS) do-gds
	test -s $(ENGINE_RESULTS)/6_final.gds
	$(call engine_report,6_final,$(ENGINE_RESULTS)/6_final.odb,spef,REPORT_SPEF=$(ENGINE_RESULTS)/6_final.spef)
	touch $@

# ============================================================================
# Targets
# ============================================================================
.PHONY: engine-synth engine-floorplan engine-place engine-clean engine-picture
.PHONY: engine-cts engine-grt engine-route engine-final

engine-cts: $(ENGINE_STAMPS)/cts.done

engine-grt: $(ENGINE_STAMPS)/grt.done

engine-route: $(ENGINE_STAMPS)/route.done

engine-final: $(ENGINE_STAMPS)/final.done

engine-picture: $(ENGINE_STAMPS)/final.done
	QT_QPA_PLATFORM=offscreen $(ENGINE_ORFS) run RUN_LOG_NAME_STEM=6_picture \
	    RUN_SCRIPT=$(ENGINE_TCL)/picture.tcl PICTURE_ROUTING=1 \
	    PICTURE_ODB=$(ENGINE_RESULTS)/6_final.odb PICTURE_PNG=$(ENGINE_WORK)/pct_engine_final.png

engine-synth: $(ENGINE_STAMPS)/synth.done
	@grep -E "Chip area|cells$$" $(ENGINE_REPORTS)/synth_stat.txt | tail -3

engine-floorplan: $(ENGINE_STAMPS)/floorplan.done

engine-place: $(ENGINE_STAMPS)/report.done
	@cat $(ENGINE_REPORTS)/3_place_summary.rpt

engine-clean:
	rm -rf $(ENGINE_WORK)/results/asap7/pct_engine/$(ENGINE_VARIANT) \
	    $(ENGINE_WORK)/logs/asap7/pct_engine/$(ENGINE_VARIANT) \
	    $(ENGINE_WORK)/reports/asap7/pct_engine/$(ENGINE_VARIANT) \
	    $(ENGINE_WORK)/objects/asap7/pct_engine/$(ENGINE_VARIANT) $(ENGINE_STAMPS)
