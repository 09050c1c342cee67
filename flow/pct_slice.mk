# ============================================================================
# pct_slice.mk : make rules for the slice through placement
# ============================================================================

SLICE_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SLICE_CONFIG  := $(SLICE_ROOT)/flow/pct_slice/setup.mk
SLICE_WORK    := $(SLICE_ROOT)/build/pct_slice
SLICE_VARIANT ?= base
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/pct_slice/$(SLICE_VARIANT)
SLICE_REPORTS := $(SLICE_WORK)/reports/asap7/pct_slice/$(SLICE_VARIANT)
SLICE_LOGS    := $(SLICE_WORK)/logs/asap7/pct_slice/$(SLICE_VARIANT)
SLICE_STAMPS  := $(SLICE_WORK)/stamps/$(SLICE_VARIANT)
SLICE_VIEWS   := $(SLICE_WORK)/views

# ============================================================================
# Flow settings
# ============================================================================
# The platform overwrites DONT_USE_CELLS, so the list goes on the command
# line. DFFHQx4 and the other flops without an SDFH twin are barred, so that
# every register maps to DFFHQN.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQ* DFFASRHQNx1_*
SLICE_RTL      ?= $(addprefix $(SLICE_ROOT)/rtl/, pct_pkg.sv pct_clock_gate.sv \
    pct_bank_ram.sv pct_bank_pipe.sv pct_intake.sv pct_scan.sv pct_rank_mul.sv \
    pct_group_state.sv pct_slice.sv)

SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK) \
    FLOW_VARIANT=$(SLICE_VARIANT) NUM_CORES=4 \
    SLICE_RTL="$(SLICE_RTL)" DONT_USE_CELLS="$(SLICE_DONT_USE)"

# ============================================================================
# Content stamps
# ============================================================================
# A stage reruns when the content of its inputs or settings changes, not
# their dates. Each stamp holds a hash and is rewritten only when it differs.
SLICE_COMMON_TCL   = $(addprefix $(SLICE_ROOT)/flow/common/, pins.tcl scan.tcl checks.tcl late_inputs.tcl)
SLICE_SYNTH_IN     = $(SLICE_RTL) $(addprefix $(SLICE_ROOT)/constraints/, pct_slice.sdc pct_slice_budgets.tcl) \
    $(SLICE_CONFIG)
SLICE_FLOORPLAN_IN = $(SLICE_COMMON_TCL) $(addprefix $(SLICE_ROOT)/flow/pct_slice/, \
    outline.tcl floorplan.tcl post_floorplan.tcl pdn.tcl post_pdn.tcl)
SLICE_PLACE_IN     = $(SLICE_COMMON_TCL) $(addprefix $(SLICE_ROOT)/flow/pct_slice/, \
    post_place.tcl post_detail_place.tcl) $(SLICE_ROOT)/flow/common/repair_limits.tcl
SLICE_REPORT_IN    = $(SLICE_ROOT)/flow/common/report_place.tcl $(SLICE_ROOT)/flow/common/picture.tcl
SLICE_VIEWS_IN     = $(SLICE_ROOT)/flow/common/views.tcl
SLICE_CHECK_IN     = $(SLICE_ROOT)/scripts/check_floorplan.tcl $(SLICE_CONFIG)
SLICE_CTS_IN       = $(addprefix $(SLICE_ROOT)/flow/pct_slice/, pre_clock.tcl clock.tcl)
SLICE_GRT_IN       = $(SLICE_ROOT)/flow/pct_slice/pre_route.tcl $(SLICE_ROOT)/flow/common/repair_limits.tcl
SLICE_ROUTE_IN     = $(addprefix $(SLICE_ROOT)/flow/pct_slice/, post_route.tcl)
SLICE_ECO_IN       = $(SLICE_ROOT)/flow/common/eco_swap.tcl $(SLICE_ROOT)/flow/common/eco_apply.tcl $(SLICE_ROOT)/flow/pct_slice/eco.tcl
SLICE_FINAL_IN     = $(SLICE_ROOT)/flow/common/report_stage.tcl

define slice_hash
	@mkdir -p $(dir $@)
	@{ sha256sum $(sort $(1)) | sed 's| .*/| |'; echo '$(SLICE_DONT_USE)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: slice-hash-force
slice-hash-force:

$(SLICE_STAMPS)/synth.hash: slice-hash-force
	$(call slice_hash,$(SLICE_SYNTH_IN))
$(SLICE_STAMPS)/floorplan.hash: slice-hash-force
	$(call slice_hash,$(SLICE_FLOORPLAN_IN))
$(SLICE_STAMPS)/place.hash: slice-hash-force
	$(call slice_hash,$(SLICE_PLACE_IN))
$(SLICE_STAMPS)/report.hash: slice-hash-force
	$(call slice_hash,$(SLICE_REPORT_IN))
$(SLICE_STAMPS)/views.hash: slice-hash-force
	$(call slice_hash,$(SLICE_VIEWS_IN))
$(SLICE_STAMPS)/check.hash: slice-hash-force
	$(call slice_hash,$(SLICE_CHECK_IN))
$(SLICE_STAMPS)/cts.hash: slice-hash-force
	$(call slice_hash,$(SLICE_CTS_IN))
$(SLICE_STAMPS)/grt.hash: slice-hash-force
	$(call slice_hash,$(SLICE_GRT_IN))
$(SLICE_STAMPS)/route.hash: slice-hash-force
	$(call slice_hash,$(SLICE_ROUTE_IN))
$(SLICE_STAMPS)/eco.hash: slice-hash-force
	$(call slice_hash,$(SLICE_ECO_IN))
$(SLICE_STAMPS)/final.hash: slice-hash-force
	$(call slice_hash,$(SLICE_FINAL_IN))

# ============================================================================
# Stages
# ============================================================================
$(SLICE_STAMPS)/synth.done: $(SLICE_STAMPS)/synth.hash
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) synth
	touch $@

$(SLICE_STAMPS)/floorplan.done: $(SLICE_STAMPS)/synth.done $(SLICE_STAMPS)/floorplan.hash
	$(SLICE_ORFS) do-floorplan
	touch $@

$(SLICE_STAMPS)/place.done: $(SLICE_STAMPS)/floorplan.done $(SLICE_STAMPS)/place.hash
	$(SLICE_ORFS) do-place
	touch $@

$(SLICE_STAMPS)/report.done: $(SLICE_STAMPS)/place.done $(SLICE_STAMPS)/report.hash
	$(SLICE_ORFS) run RUN_SCRIPT=$(SLICE_ROOT)/flow/common/report_place.tcl \
	    RUN_LOG_NAME_STEM=3_report_place REPORT_ODB=$(SLICE_RESULTS)/3_place.odb \
	    REPORT_SDC=$(SLICE_ROOT)/constraints/pct_slice.sdc
	rm -f $(SLICE_WORK)/pct_slice_placed.png
	QT_QPA_PLATFORM=offscreen $(SLICE_ORFS) run RUN_LOG_NAME_STEM=3_picture \
	    RUN_SCRIPT=$(SLICE_ROOT)/flow/common/picture.tcl \
	    PICTURE_ODB=$(SLICE_RESULTS)/3_place.odb PICTURE_PNG=$(SLICE_WORK)/pct_slice_placed.png
	test -s $(SLICE_WORK)/pct_slice_placed.png
	touch $@

$(SLICE_STAMPS)/check.done: $(SLICE_STAMPS)/place.done $(SLICE_STAMPS)/check.hash
	CHECK_DB=$(SLICE_RESULTS)/3_place.odb CHECK_SETUP=$(SLICE_CONFIG) \
	    openroad -exit -no_init $(SLICE_ROOT)/scripts/check_floorplan.tcl \
	    > $(SLICE_LOGS)/3_check_floorplan.log 2>&1 \
	    || { grep -E '^(FAIL|pass|check)' $(SLICE_LOGS)/3_check_floorplan.log; false; }
	grep -E '^(FAIL|pass|check)' $(SLICE_LOGS)/3_check_floorplan.log
	touch $@

# From the tree on, the flow holds the slow and the fast corner.
SLICE_LATE_ORFS = $(SLICE_ORFS) SLICE_CORNERS=slow_fast

# Stage summary: name, database, parasitics and their options.
define slice_report
	$(SLICE_LATE_ORFS) run RUN_SCRIPT=$(SLICE_ROOT)/flow/common/report_stage.tcl \
	    RUN_LOG_NAME_STEM=$(1)_report REPORT_STAGE=$(1) REPORT_ODB=$(2) \
	    REPORT_SDC=$(SLICE_ROOT)/constraints/pct_slice.sdc REPORT_PARASITICS=$(3) $(4)
	cat $(SLICE_REPORTS)/$(1)_summary.rpt
endef

$(SLICE_STAMPS)/cts.done: $(SLICE_STAMPS)/place.done $(SLICE_STAMPS)/cts.hash
	$(SLICE_LATE_ORFS) clean_cts
	$(SLICE_LATE_ORFS) do-cts
	$(call slice_report,4_cts,$(SLICE_RESULTS)/4_cts.odb,placement)
	touch $@

$(SLICE_STAMPS)/grt.done: $(SLICE_STAMPS)/cts.done $(SLICE_STAMPS)/grt.hash
	$(SLICE_LATE_ORFS) clean_route
	$(SLICE_LATE_ORFS) do-grt
	$(call slice_report,5_1_grt,$(SLICE_RESULTS)/5_1_grt.odb,global_route)
	touch $@

$(SLICE_STAMPS)/route.done: $(SLICE_STAMPS)/grt.done $(SLICE_STAMPS)/route.hash
	$(SLICE_LATE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(SLICE_RESULTS)/5_route.odb $(SLICE_RESULTS)/5_route_routed.odb
	touch $@

# Engineering change on the routed database: hold repair by swaps that keep
# every wire. The routed database is kept as 5_route_routed.odb, so that the
# change always starts from the router's result.
$(SLICE_STAMPS)/eco.done: $(SLICE_STAMPS)/route.done $(SLICE_STAMPS)/eco.hash
	$(SLICE_LATE_ORFS) run RUN_SCRIPT=$(SLICE_ROOT)/flow/pct_slice/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	    ECO_IN_ODB=$(SLICE_RESULTS)/5_route_routed.odb ECO_SWAPS=$(SLICE_RESULTS)/eco_swaps.txt \
	    ECO_SDC=$(SLICE_ROOT)/constraints/pct_slice.sdc
	$(SLICE_LATE_ORFS) run RUN_SCRIPT=$(SLICE_ROOT)/flow/common/eco_apply.tcl RUN_LOG_NAME_STEM=5_5_eco_apply \
	    ECO_IN_ODB=$(SLICE_RESULTS)/5_route_routed.odb ECO_SWAPS=$(SLICE_RESULTS)/eco_swaps.txt \
	    ECO_OUT_ODB=$(SLICE_RESULTS)/5_route.odb
	grep -E "FLW-097[023]" $(SLICE_LOGS)/5_4_eco.log $(SLICE_LOGS)/5_5_eco_apply.log
	touch $@

$(SLICE_STAMPS)/final.done: $(SLICE_STAMPS)/eco.done $(SLICE_STAMPS)/final.hash
	$(SLICE_LATE_ORFS) do-finish
	$(SLICE_LATE_ORFS) do-gds
	test -s $(SLICE_RESULTS)/6_final.gds
	$(call slice_report,6_final,$(SLICE_RESULTS)/6_final.odb,spef,REPORT_SPEF=$(SLICE_RESULTS)/6_final.spef)
	touch $@

# Each corner's view is written in a session of its own: with several
# corners loaded, every view gets the slow corner's clock-to-output. The
# views are of the functional mode, without port drivers. The placed views
# serve only the early checks; the engine is built on the routed ones.
SLICE_PLACED_VIEWS := $(SLICE_WORK)/views_placed

define slice_views
	mkdir -p $(2)
	$(SLICE_ORFS) run CORNER=WC RUN_SCRIPT=$(SLICE_ROOT)/flow/common/views.tcl \
	    RUN_LOG_NAME_STEM=views_$(3)_ss SLICE_MODE=func SLICE_IDEAL_DRIVERS=1 $(1) \
	    VIEW_LIB=$(2)/pct_slice_ss.lib VIEW_LEF=$(2)/pct_slice.lef
	$(SLICE_ORFS) run CORNER=BC RUN_SCRIPT=$(SLICE_ROOT)/flow/common/views.tcl \
	    RUN_LOG_NAME_STEM=views_$(3)_ff SLICE_MODE=func SLICE_IDEAL_DRIVERS=1 $(1) \
	    VIEW_LIB=$(2)/pct_slice_ff.lib
	$(SLICE_ORFS) run CORNER=TC RUN_SCRIPT=$(SLICE_ROOT)/flow/common/views.tcl \
	    RUN_LOG_NAME_STEM=views_$(3)_tt SLICE_MODE=func SLICE_IDEAL_DRIVERS=1 $(1) \
	    VIEW_LIB=$(2)/pct_slice_tt.lib
endef

$(SLICE_STAMPS)/views_placed.done: $(SLICE_STAMPS)/place.done $(SLICE_STAMPS)/views.hash
	$(call slice_views,VIEW_ODB=$(SLICE_RESULTS)/3_place.odb,$(SLICE_PLACED_VIEWS),placed)
	touch $@

$(SLICE_STAMPS)/views_cts.done: $(SLICE_STAMPS)/cts.done $(SLICE_STAMPS)/views.hash
	$(call slice_views,VIEW_ODB=$(SLICE_RESULTS)/4_cts.odb VIEW_TREE=1,$(SLICE_WORK)/views_cts,cts)
	touch $@

$(SLICE_STAMPS)/views.done: $(SLICE_STAMPS)/final.done $(SLICE_STAMPS)/views.hash
	$(call slice_views,VIEW_ODB=$(SLICE_RESULTS)/6_final.odb VIEW_SPEF=$(SLICE_RESULTS)/6_final.spef,$(SLICE_VIEWS),final)
	touch $@

# ============================================================================
# Targets
# ============================================================================
.PHONY: slice-synth slice-floorplan slice-place slice-check slice-abstract slice-clean
.PHONY: slice-cts slice-grt slice-route slice-final slice-abstract-placed slice-abstract-cts

slice-synth: $(SLICE_STAMPS)/synth.done
	@grep -E "Chip area|cells$$" $(SLICE_REPORTS)/synth_stat.txt | tail -3

slice-floorplan: $(SLICE_STAMPS)/floorplan.done

slice-place: $(SLICE_STAMPS)/report.done $(SLICE_STAMPS)/check.done
	@cat $(SLICE_REPORTS)/3_place_summary.rpt

slice-check: $(SLICE_STAMPS)/check.done

slice-cts: $(SLICE_STAMPS)/cts.done

slice-grt: $(SLICE_STAMPS)/grt.done

slice-route: $(SLICE_STAMPS)/route.done

slice-final: $(SLICE_STAMPS)/final.done

slice-abstract-placed: $(SLICE_STAMPS)/views_placed.done
	@ls -l $(SLICE_PLACED_VIEWS)

slice-abstract-cts: $(SLICE_STAMPS)/views_cts.done

slice-abstract: $(SLICE_STAMPS)/views.done
	@ls -l $(SLICE_VIEWS)

slice-clean:
	rm -rf $(SLICE_WORK)/results/asap7/pct_slice/$(SLICE_VARIANT) \
	    $(SLICE_WORK)/logs/asap7/pct_slice/$(SLICE_VARIANT) \
	    $(SLICE_WORK)/reports/asap7/pct_slice/$(SLICE_VARIANT) \
	    $(SLICE_WORK)/objects/asap7/pct_slice/$(SLICE_VARIANT) $(SLICE_STAMPS)
