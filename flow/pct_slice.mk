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
SLICE_COMMON_TCL   = $(addprefix $(SLICE_ROOT)/flow/common/, pins.tcl scan.tcl checks.tcl)
SLICE_SYNTH_IN     = $(SLICE_RTL) $(SLICE_ROOT)/constraints/pct_slice.sdc $(SLICE_CONFIG)
SLICE_FLOORPLAN_IN = $(SLICE_COMMON_TCL) $(addprefix $(SLICE_ROOT)/flow/pct_slice/, \
    outline.tcl floorplan.tcl post_floorplan.tcl pdn.tcl post_pdn.tcl)
SLICE_PLACE_IN     = $(SLICE_COMMON_TCL) $(addprefix $(SLICE_ROOT)/flow/pct_slice/, \
    post_place.tcl post_detail_place.tcl)
SLICE_REPORT_IN    = $(SLICE_ROOT)/flow/common/report_place.tcl $(SLICE_ROOT)/flow/common/picture.tcl
SLICE_VIEWS_IN     = $(SLICE_ROOT)/flow/common/views.tcl
SLICE_CHECK_IN     = $(SLICE_ROOT)/scripts/check_floorplan.tcl $(SLICE_CONFIG)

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

# Each corner's view is written in a session of its own: with several
# corners loaded, every view gets the slow corner's clock-to-output. The
# views are of the functional mode, without port drivers.
$(SLICE_STAMPS)/views.done: $(SLICE_STAMPS)/place.done $(SLICE_STAMPS)/views.hash
	mkdir -p $(SLICE_VIEWS)
	$(SLICE_ORFS) run CORNER=WC RUN_SCRIPT=$(SLICE_ROOT)/flow/common/views.tcl \
	    RUN_LOG_NAME_STEM=views_ss SLICE_MODE=func SLICE_IDEAL_DRIVERS=1 VIEW_ODB=$(SLICE_RESULTS)/3_place.odb \
	    VIEW_LIB=$(SLICE_VIEWS)/pct_slice_ss.lib VIEW_LEF=$(SLICE_VIEWS)/pct_slice.lef
	$(SLICE_ORFS) run CORNER=BC RUN_SCRIPT=$(SLICE_ROOT)/flow/common/views.tcl \
	    RUN_LOG_NAME_STEM=views_ff SLICE_MODE=func SLICE_IDEAL_DRIVERS=1 VIEW_ODB=$(SLICE_RESULTS)/3_place.odb \
	    VIEW_LIB=$(SLICE_VIEWS)/pct_slice_ff.lib
	$(SLICE_ORFS) run CORNER=TC RUN_SCRIPT=$(SLICE_ROOT)/flow/common/views.tcl \
	    RUN_LOG_NAME_STEM=views_tt SLICE_MODE=func SLICE_IDEAL_DRIVERS=1 VIEW_ODB=$(SLICE_RESULTS)/3_place.odb \
	    VIEW_LIB=$(SLICE_VIEWS)/pct_slice_tt.lib
	touch $@

# ============================================================================
# Targets
# ============================================================================
.PHONY: slice-synth slice-floorplan slice-place slice-check slice-abstract slice-clean

slice-synth: $(SLICE_STAMPS)/synth.done
	@grep -E "Chip area|cells$$" $(SLICE_REPORTS)/synth_stat.txt | tail -3

slice-floorplan: $(SLICE_STAMPS)/floorplan.done

slice-place: $(SLICE_STAMPS)/report.done $(SLICE_STAMPS)/check.done
	@cat $(SLICE_REPORTS)/3_place_summary.rpt

slice-check: $(SLICE_STAMPS)/check.done

slice-abstract: $(SLICE_STAMPS)/views.done
	@ls -l $(SLICE_VIEWS)

slice-clean:
	rm -rf $(SLICE_WORK)/results/asap7/pct_slice/$(SLICE_VARIANT) \
	    $(SLICE_WORK)/logs/asap7/pct_slice/$(SLICE_VARIANT) \
	    $(SLICE_WORK)/reports/asap7/pct_slice/$(SLICE_VARIANT) \
	    $(SLICE_WORK)/objects/asap7/pct_slice/$(SLICE_VARIANT) $(SLICE_STAMPS)
