# ============================================================================
# handoff.mk : hand-off views of the slice and the engine
# ============================================================================

HANDOFF_REPO := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
HANDOFF_ROOT ?= $(HANDOFF_REPO)/build

# ============================================================================
# Inputs and outputs
# ============================================================================
# Each level's final database, GDS, netlist and SPEF (6_final.*). A saved
# run can be handed off by pointing these at its folder.
HANDOFF_SLICE_FROM  ?= $(SLICE_RESULTS)
HANDOFF_ENGINE_FROM ?= $(ENGINE_RESULTS)

HANDOFF_SLICE         := $(HANDOFF_ROOT)/pct_slice/handoff
HANDOFF_ENGINE        := $(HANDOFF_ROOT)/pct_engine/handoff
HANDOFF_SLICE_WORK    := $(HANDOFF_ROOT)/pct_slice/handoff_work
HANDOFF_ENGINE_WORK   := $(HANDOFF_ROOT)/pct_engine/handoff_work
HANDOFF_SLICE_STAMPS  := $(HANDOFF_SLICE_WORK)/stamps
HANDOFF_ENGINE_STAMPS := $(HANDOFF_ENGINE_WORK)/stamps

HANDOFF_VIEWS_TCL   := $(HANDOFF_REPO)/flow/common/views.tcl
HANDOFF_ARRIVAL_TCL := /opt/signoff/sdc.tcl
HANDOFF_SLICE_SDC   := $(HANDOFF_REPO)/constraints/pct_slice.sdc
HANDOFF_BUDGETS     := $(HANDOFF_REPO)/constraints/pct_slice_budgets.tcl
HANDOFF_ENGINE_SDC  := $(HANDOFF_REPO)/constraints/pct_engine.sdc

HANDOFF_CORNERS   := ss tt ff
HANDOFF_CORNER_ss := WC
HANDOFF_CORNER_tt := TC
HANDOFF_CORNER_ff := BC

# The sessions log under their own work folder, not the flow's.
HANDOFF_SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(HANDOFF_SLICE_WORK) NUM_CORES=4 \
    SLICE_RTL="$(SLICE_RTL)" SDC_FILE=$(HANDOFF_SLICE_SDC)
HANDOFF_ENGINE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(ENGINE_CONFIG) WORK_HOME=$(HANDOFF_ENGINE_WORK) NUM_CORES=4 \
    ENGINE_RTL="$(ENGINE_RTL)" ENGINE_SLICE_VIEWS=$(HANDOFF_SLICE) SDC_FILE=$(HANDOFF_ENGINE_SDC)

HANDOFF_SLICE_LOGS  = $(HANDOFF_SLICE_WORK)/logs/asap7/pct_slice/base
HANDOFF_ENGINE_LOGS = $(HANDOFF_ENGINE_WORK)/logs/asap7/pct_engine/base

# ============================================================================
# Content stamps
# ============================================================================
# A stage reruns when the content of its inputs or settings changes, not
# their dates or places.
HANDOFF_SETTINGS = $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(HANDOFF_CORNER_$(corner)))

HANDOFF_SLICE_READ_IN  = $(addprefix $(HANDOFF_SLICE_FROM)/6_final., odb spef) \
    $(HANDOFF_VIEWS_TCL) $(HANDOFF_ARRIVAL_TCL) $(HANDOFF_SLICE_SDC) $(HANDOFF_BUDGETS)
HANDOFF_SLICE_FILES_IN = $(addprefix $(HANDOFF_SLICE_FROM)/6_final., gds v spef)

HANDOFF_ENGINE_READ_IN  = $(addprefix $(HANDOFF_ENGINE_FROM)/6_final., odb spef) \
    $(HANDOFF_VIEWS_TCL) $(HANDOFF_ARRIVAL_TCL) $(HANDOFF_ENGINE_SDC) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/pct_slice_$(corner).lib)
HANDOFF_ENGINE_FILES_IN = $(addprefix $(HANDOFF_ENGINE_FROM)/6_final., gds v spef)

# $(1) input files
define handoff_hash
	@mkdir -p $(dir $@)
	@for file in $(1); do \
	    test -s $$file || { echo "$(notdir $@): missing or empty input $$file" >&2; exit 1; }; \
	done
	@{ sha256sum $(sort $(1)) | sed 's| .*/| |'; echo '$(HANDOFF_SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: handoff-hash-force
handoff-hash-force:

$(HANDOFF_SLICE_STAMPS)/views.hash: handoff-hash-force
	$(call handoff_hash,$(HANDOFF_SLICE_READ_IN))
$(HANDOFF_SLICE_STAMPS)/sdc.hash: handoff-hash-force
	$(call handoff_hash,$(HANDOFF_SLICE_READ_IN))
$(HANDOFF_SLICE_STAMPS)/files.hash: handoff-hash-force
	$(call handoff_hash,$(HANDOFF_SLICE_FILES_IN))
$(HANDOFF_ENGINE_STAMPS)/views.hash: handoff-hash-force
	$(call handoff_hash,$(HANDOFF_ENGINE_READ_IN))
$(HANDOFF_ENGINE_STAMPS)/sdc.hash: handoff-hash-force
	$(call handoff_hash,$(HANDOFF_ENGINE_READ_IN))
$(HANDOFF_ENGINE_STAMPS)/files.hash: handoff-hash-force
	$(call handoff_hash,$(HANDOFF_ENGINE_FILES_IN))

# The flow's final stage comes first when the hand-off reads its results.
# The engine's views are built on the slice's hand-off Liberty.
.SECONDEXPANSION:
HANDOFF_SLICE_FLOW  = $(if $(filter $(SLICE_RESULTS),$(HANDOFF_SLICE_FROM)),$(SLICE_STAMPS)/final.done)
HANDOFF_ENGINE_FLOW = $(if $(filter $(ENGINE_RESULTS),$(HANDOFF_ENGINE_FROM)),$(ENGINE_STAMPS)/final.done)

$(HANDOFF_SLICE_STAMPS)/views.hash $(HANDOFF_SLICE_STAMPS)/sdc.hash \
$(HANDOFF_SLICE_STAMPS)/files.hash: | $$(HANDOFF_SLICE_FLOW)
$(HANDOFF_ENGINE_STAMPS)/views.hash $(HANDOFF_ENGINE_STAMPS)/sdc.hash \
$(HANDOFF_ENGINE_STAMPS)/files.hash: | $$(HANDOFF_ENGINE_FLOW)
$(HANDOFF_ENGINE_STAMPS)/views.hash $(HANDOFF_ENGINE_STAMPS)/sdc.hash: | $(HANDOFF_SLICE_STAMPS)/views.done

# ============================================================================
# Sessions
# ============================================================================
# Each corner's Liberty is written in a session of its own, from the
# functional mode without port drivers, as the slice's flow views are.
# $(1) level (SLICE or ENGINE), $(2) corner, $(3) file written, $(4) session variables
define handoff_session
	$(HANDOFF_$(1)_ORFS) run CORNER=$(HANDOFF_CORNER_$(2)) RUN_SCRIPT=$(HANDOFF_VIEWS_TCL) \
	    RUN_LOG_NAME_STEM=$(basename $(notdir $(3))) $(4) > /dev/null \
	    || { tail -20 $(HANDOFF_$(1)_LOGS)/$(basename $(notdir $(3))).log; false; }
	test -s $(3)
endef

# ============================================================================
# Slice
# ============================================================================
HANDOFF_SLICE_READ  = VIEW_ODB=$(HANDOFF_SLICE_FROM)/6_final.odb VIEW_SPEF=$(HANDOFF_SLICE_FROM)/6_final.spef
HANDOFF_SLICE_MODEL = SLICE_MODE=func SLICE_IDEAL_DRIVERS=1 $(HANDOFF_SLICE_READ)

$(HANDOFF_SLICE_STAMPS)/views.done: $(HANDOFF_SLICE_STAMPS)/views.hash
	mkdir -p $(HANDOFF_SLICE)
	rm -f $(HANDOFF_SLICE)/*.lib $(HANDOFF_SLICE)/*.lef
	$(call handoff_session,SLICE,ss,$(HANDOFF_SLICE)/pct_slice_ss.lib, \
	    $(HANDOFF_SLICE_MODEL) VIEW_LIB=$(HANDOFF_SLICE)/pct_slice_ss.lib VIEW_LEF=$(HANDOFF_SLICE)/pct_slice.lef)
	test -s $(HANDOFF_SLICE)/pct_slice.lef
	$(call handoff_session,SLICE,tt,$(HANDOFF_SLICE)/pct_slice_tt.lib, \
	    $(HANDOFF_SLICE_MODEL) VIEW_LIB=$(HANDOFF_SLICE)/pct_slice_tt.lib)
	$(call handoff_session,SLICE,ff,$(HANDOFF_SLICE)/pct_slice_ff.lib, \
	    $(HANDOFF_SLICE_MODEL) VIEW_LIB=$(HANDOFF_SLICE)/pct_slice_ff.lib)
	touch $@

# Both budget sets in each mode: rebudget, the default, and s5, the set
# under which runs S5 and E4 closed.
# $(1) mode, $(2) budget set, $(3) file written
handoff_slice_sdc = $(call handoff_session,SLICE,ss,$(3), \
    SLICE_MODE=$(1) SLICE_BUDGET_SET=$(2) $(HANDOFF_SLICE_READ) VIEW_SDC_OUT=$(3))

$(HANDOFF_SLICE_STAMPS)/sdc.done: $(HANDOFF_SLICE_STAMPS)/sdc.hash
	mkdir -p $(HANDOFF_SLICE)
	rm -f $(HANDOFF_SLICE)/*.sdc
	$(call handoff_slice_sdc,func,rebudget,$(HANDOFF_SLICE)/pct_slice_func.sdc)
	$(call handoff_slice_sdc,shift,rebudget,$(HANDOFF_SLICE)/pct_slice_shift.sdc)
	$(call handoff_slice_sdc,func,s5,$(HANDOFF_SLICE)/pct_slice_func_s5.sdc)
	$(call handoff_slice_sdc,shift,s5,$(HANDOFF_SLICE)/pct_slice_shift_s5.sdc)
	touch $@

# The kit has one RC set, so one extraction serves every corner.
$(HANDOFF_SLICE_STAMPS)/files.done: $(HANDOFF_SLICE_STAMPS)/files.hash
	mkdir -p $(HANDOFF_SLICE)
	rm -f $(HANDOFF_SLICE)/*.gds $(HANDOFF_SLICE)/*.v $(HANDOFF_SLICE)/*.spef
	cp $(HANDOFF_SLICE_FROM)/6_final.gds $(HANDOFF_SLICE)/pct_slice.gds
	cp $(HANDOFF_SLICE_FROM)/6_final.v $(HANDOFF_SLICE)/pct_slice.v
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_SLICE_FROM)/6_final.spef $(HANDOFF_SLICE)/pct_slice_$$corner.spef; \
	done
	touch $@

# ============================================================================
# Engine
# ============================================================================
# Each engine corner reads the slice's hand-off Liberty of the same corner.
HANDOFF_ENGINE_READ  = VIEW_ODB=$(HANDOFF_ENGINE_FROM)/6_final.odb VIEW_SPEF=$(HANDOFF_ENGINE_FROM)/6_final.spef
HANDOFF_ENGINE_MODEL = ENGINE_MODE=func ENGINE_IDEAL_DRIVERS=1 $(HANDOFF_ENGINE_READ)
handoff_slice_liberty = ADDITIONAL_LIBS=$(HANDOFF_SLICE)/pct_slice_$(1).lib

$(HANDOFF_ENGINE_STAMPS)/views.done: $(HANDOFF_ENGINE_STAMPS)/views.hash
	mkdir -p $(HANDOFF_ENGINE)
	rm -f $(HANDOFF_ENGINE)/*.lib $(HANDOFF_ENGINE)/*.lef
	$(call handoff_session,ENGINE,ss,$(HANDOFF_ENGINE)/pct_engine_ss.lib, \
	    $(call handoff_slice_liberty,ss) $(HANDOFF_ENGINE_MODEL) \
	    VIEW_LIB=$(HANDOFF_ENGINE)/pct_engine_ss.lib VIEW_LEF=$(HANDOFF_ENGINE)/pct_engine.lef)
	test -s $(HANDOFF_ENGINE)/pct_engine.lef
	$(call handoff_session,ENGINE,tt,$(HANDOFF_ENGINE)/pct_engine_tt.lib, \
	    $(call handoff_slice_liberty,tt) $(HANDOFF_ENGINE_MODEL) VIEW_LIB=$(HANDOFF_ENGINE)/pct_engine_tt.lib)
	$(call handoff_session,ENGINE,ff,$(HANDOFF_ENGINE)/pct_engine_ff.lib, \
	    $(call handoff_slice_liberty,ff) $(HANDOFF_ENGINE_MODEL) VIEW_LIB=$(HANDOFF_ENGINE)/pct_engine_ff.lib)
	touch $@

# $(1) mode, $(2) file written
handoff_engine_sdc = $(call handoff_session,ENGINE,ss,$(2), \
    $(call handoff_slice_liberty,ss) ENGINE_MODE=$(1) $(HANDOFF_ENGINE_READ) VIEW_SDC_OUT=$(2))

$(HANDOFF_ENGINE_STAMPS)/sdc.done: $(HANDOFF_ENGINE_STAMPS)/sdc.hash
	mkdir -p $(HANDOFF_ENGINE)
	rm -f $(HANDOFF_ENGINE)/*.sdc
	$(call handoff_engine_sdc,func,$(HANDOFF_ENGINE)/pct_engine_func.sdc)
	$(call handoff_engine_sdc,shift,$(HANDOFF_ENGINE)/pct_engine_shift.sdc)
	touch $@

$(HANDOFF_ENGINE_STAMPS)/files.done: $(HANDOFF_ENGINE_STAMPS)/files.hash
	mkdir -p $(HANDOFF_ENGINE)
	rm -f $(HANDOFF_ENGINE)/*.gds $(HANDOFF_ENGINE)/*.v $(HANDOFF_ENGINE)/*.spef
	cp $(HANDOFF_ENGINE_FROM)/6_final.gds $(HANDOFF_ENGINE)/pct_engine.gds
	cp $(HANDOFF_ENGINE_FROM)/6_final.v $(HANDOFF_ENGINE)/pct_engine.v
	for corner in $(HANDOFF_CORNERS); do \
	    cp $(HANDOFF_ENGINE_FROM)/6_final.spef $(HANDOFF_ENGINE)/pct_engine_$$corner.spef; \
	done
	touch $@

# ============================================================================
# Targets
# ============================================================================
.PHONY: handoff slice-handoff engine-handoff

slice-handoff: $(addprefix $(HANDOFF_SLICE_STAMPS)/, views.done sdc.done files.done)
	@ls -l $(HANDOFF_SLICE)

engine-handoff: $(addprefix $(HANDOFF_ENGINE_STAMPS)/, views.done sdc.done files.done)
	@ls -l $(HANDOFF_ENGINE)

handoff: slice-handoff engine-handoff
