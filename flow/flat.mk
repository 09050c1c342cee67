# ============================================================================
# flat.mk : flat timing of the engine with its slices
# ============================================================================

FLAT_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLAT_WORK   := $(FLAT_ROOT)/build/flat
FLAT_SCRIPT := $(FLAT_ROOT)/scripts/flat_timing.tcl

# ============================================================================
# Inputs
# ============================================================================
# Each level's final netlist and extracted SPEF, laid out as a sign-off run
# lays them out (layout/final.v, parasitics/CORNER.spef). The flow's
# extraction has one RC set, which serves both corners, as at sign-off.
FLAT_INPUTS         := $(FLAT_WORK)/inputs
FLAT_SLICE_RUN      ?= $(FLAT_INPUTS)/pct_slice
FLAT_ENGINE_RUN     ?= $(FLAT_INPUTS)/pct_engine
FLAT_SLICE_NETLIST  ?= $(FLAT_SLICE_RUN)/layout/final.v
FLAT_ENGINE_NETLIST ?= $(FLAT_ENGINE_RUN)/layout/final.v
FLAT_SPEF_ss        ?= SS
FLAT_SPEF_ff        ?= FF
FLAT_VARIANT_pct_slice  ?= base
FLAT_VARIANT_pct_engine ?= $(ENGINE_VARIANT)

.PHONY: flat-inputs
flat-inputs:
	$(foreach level,pct_slice pct_engine, \
	    mkdir -p $(FLAT_INPUTS)/$(level)/layout $(FLAT_INPUTS)/$(level)/parasitics && \
	    cp $(FLAT_ROOT)/build/$(level)/results/asap7/$(level)/$(FLAT_VARIANT_$(level))/6_final.v \
	        $(FLAT_INPUTS)/$(level)/layout/final.v && \
	    cp $(FLAT_ROOT)/build/$(level)/results/asap7/$(level)/$(FLAT_VARIANT_$(level))/6_final.spef \
	        $(FLAT_INPUTS)/$(level)/parasitics/SS.spef && \
	    cp $(FLAT_INPUTS)/$(level)/parasitics/SS.spef $(FLAT_INPUTS)/$(level)/parasitics/FF.spef && ) true
FLAT_OUT            ?= $(FLAT_WORK)/timing
FLAT_IDEAL_CLOCK    ?= 0
FLAT_ENGINE_SDC     ?= $(FLAT_ROOT)/constraints/pct_engine.sdc

# Slice budgets, shared with the slice SDC, and the set to time against
FLAT_SLICE_BUDGETS  := $(FLAT_ROOT)/constraints/pct_slice_budgets.tcl
SLICE_BUDGET_SET    ?= rebudget

# The slice's own flow lists the Liberty files of a corner, the register
# file's typical view among them. SS is the platform's WC, FF its BC.
FLAT_LIBERTY_ss = $(shell $(SLICE_ORFS) -s CORNER=WC print-LIB_FILES | sed -n 's/^LIB_FILES: //p')
FLAT_LIBERTY_ff = $(shell $(SLICE_ORFS) -s CORNER=BC print-LIB_FILES | sed -n 's/^LIB_FILES: //p')

# $(1) mode, $(2) corner, $(3) slice SPEF, $(4) engine SPEF, $(5) reports
flat_session = ENGINE_MODE=$(strip $(1)) FLAT_CORNER=$(strip $(2)) FLAT_LIBS="$(FLAT_LIBERTY_$(strip $(2)))" \
    FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) \
    FLAT_SLICE_SPEF=$(strip $(3)) FLAT_ENGINE_SPEF=$(strip $(4)) FLAT_REPORTS=$(strip $(5)) \
    FLAT_ENGINE_SDC=$(FLAT_ENGINE_SDC) FLAT_IDEAL_CLOCK=$(FLAT_IDEAL_CLOCK) \
    FLAT_SLICE_BUDGETS=$(FLAT_SLICE_BUDGETS) SLICE_BUDGET_SET=$(SLICE_BUDGET_SET) \
    sta -no_init -no_splash -threads $(CORES) -exit $(FLAT_SCRIPT)

# ============================================================================
# Sessions
# ============================================================================
# One session for each mode and corner: setup and hold at SS, hold at FF.
FLAT_SESSIONS := func_ss shift_ss func_ff shift_ff
flat_mode      = $(word 1,$(subst _, ,$*))
flat_corner    = $(word 2,$(subst _, ,$*))

.PHONY: flat-force
flat-force:

# A session that ends on negative slack has written every report, so the
# summary is still made, and flat-timing fails after it.
$(FLAT_OUT)/%/slack.txt: flat-force
	rm -rf $(FLAT_OUT)/$*
	mkdir -p $(FLAT_OUT)/$*
	$(call flat_session,$(flat_mode),$(flat_corner), \
	    $(FLAT_SLICE_RUN)/parasitics/$(FLAT_SPEF_$(flat_corner)).spef, \
	    $(FLAT_ENGINE_RUN)/parasitics/$(FLAT_SPEF_$(flat_corner)).spef, \
	    $(FLAT_OUT)/$*) > $(FLAT_OUT)/$*.log 2>&1 \
	    || { grep -h -E "^(FLAT FAIL|Error)" $(FLAT_OUT)/$*.log || tail -5 $(FLAT_OUT)/$*.log; \
	         test -s $(FLAT_OUT)/$*/slack_miss.txt -a -s $@ || exit 1; }
	grep -h "^flat timing:" $(FLAT_OUT)/$*.log

# ============================================================================
# Summary
# ============================================================================
comma      := ,
flat_table  = echo; echo "$(1)"; cat $(FLAT_OUT)/$(2)

# The worst equivalent slice delay of each port group over all sessions,
# from which the slice budgets are set
FLAT_REBUDGET ?= $(FLAT_OUT)/rebudget.txt

# A group outside its budget fails the target, after the summary is written.
define flat_rebudget
	rm -f $(FLAT_REBUDGET).failed
	SLICE_BUDGET_SET=$(SLICE_BUDGET_SET) tclsh $(FLAT_ROOT)/scripts/flat_rebudget.tcl \
	    $(FLAT_SLICE_BUDGETS) $(FLAT_OUT) > $(FLAT_REBUDGET).new || touch $(FLAT_REBUDGET).failed
	mv $(FLAT_REBUDGET).new $(FLAT_REBUDGET)
endef
define flat_rebudget_verdict
	@test ! -e $(FLAT_REBUDGET).failed || { echo "flat timing: the slice boundary table fails ($(FLAT_REBUDGET))" >&2; exit 1; }
endef
flat_slack_misses = for session in $(FLAT_SESSIONS); do \
    test ! -e $(FLAT_OUT)/$$session/slack_miss.txt || cat $(FLAT_OUT)/$$session/slack_miss.txt; done
define flat_slack_verdict
	@misses=$$($(flat_slack_misses)); \
	test -z "$$misses" || { echo "$$misses" | sed 's/^/FLAT FAIL: /' >&2; \
	    echo "flat timing: negative slack in $$(echo "$$misses" | wc -l) sessions" >&2; exit 1; }
endef

.PHONY: flat-timing flat-rebudget
flat-timing: $(addprefix $(FLAT_OUT)/,$(addsuffix /slack.txt,$(FLAT_SESSIONS)))
	$(flat_rebudget)
	{ echo "Flat timing of pct_engine (ps)"; \
	  echo "Slice netlist     $(FLAT_SLICE_NETLIST)"; \
	  echo "Engine netlist    $(FLAT_ENGINE_NETLIST)"; \
	  echo "Slice budget set  $(SLICE_BUDGET_SET)"; \
	  echo; \
	  printf "%-6s %-3s %-10s %12s %12s %12s\n" mode cor clock "setup WNS" "setup TNS" "hold WNS"; \
	  cat $^; \
	  echo; \
	  echo "Engine SDC reference: the engine register nearest the engine registers' mean clock arrival"; \
	  printf "%-6s %-3s %10s %9s %10s %10s  %s\n" mode cor "eng mean" registers "all mean" arrival "reference pin"; \
	  cat $(foreach session,$(FLAT_SESSIONS),$(FLAT_OUT)/$(session)/reference.txt); \
	  $(call flat_table,Setup-side margin against the slice budgets$(comma) func at SS,func_ss/margin_max.txt); \
	  $(call flat_table,Setup-side margin against the slice budgets$(comma) shift at SS,shift_ss/margin_max.txt); \
	  $(call flat_table,Hold-side margin against the slice budgets$(comma) func at FF,func_ff/margin_min.txt); \
	  $(call flat_table,Hold-side margin against the slice budgets$(comma) shift at FF,shift_ff/margin_min.txt); \
	  echo; \
	  cat $(FLAT_REBUDGET); \
	  echo; \
	  echo "Sessions with negative slack"; \
	  misses=$$($(flat_slack_misses)); echo "$${misses:-none}"; \
	} > $(FLAT_OUT)/summary.txt
	cat $(FLAT_OUT)/summary.txt
	$(flat_slack_verdict)
	$(flat_rebudget_verdict)

flat-rebudget:
	$(flat_rebudget)
	cat $(FLAT_REBUDGET)
	$(flat_rebudget_verdict)

# The boundary table on made-up delays: every group at its budget passes,
# and one result input 1 ps over its -max budget, or one row input 1 ps
# under its -min budget, must fail.
FLAT_REBUDGET_CASES ?= $(FLAT_WORK)/rebudget_cases
.PHONY: flat-rebudget-fail
flat-rebudget-fail:
	rm -rf $(FLAT_REBUDGET_CASES)
	for case in at_budget over_max under_min; do \
	    SLICE_BUDGET_SET=rebudget tclsh $(FLAT_ROOT)/scripts/flat_rebudget_cases.tcl $(FLAT_SLICE_BUDGETS) $$case \
	        $(FLAT_REBUDGET_CASES)/$$case || exit 1; \
	done
	SLICE_BUDGET_SET=rebudget tclsh $(FLAT_ROOT)/scripts/flat_rebudget.tcl $(FLAT_SLICE_BUDGETS) $(FLAT_REBUDGET_CASES)/at_budget \
	    > $(FLAT_REBUDGET_CASES)/at_budget.log 2>&1 \
	    || { echo "flat-rebudget-fail: groups at their budgets failed" >&2; tail -3 $(FLAT_REBUDGET_CASES)/at_budget.log; exit 1; }
	@for case in over_max:"result_in max (u_slice3, func at ss): margin -1.0" \
	             under_min:"row_in min (u_slice5, shift at ff): margin -1.0"; do \
	    name=$${case%%:*}; text=$${case#*:}; \
	    if SLICE_BUDGET_SET=rebudget tclsh $(FLAT_ROOT)/scripts/flat_rebudget.tcl $(FLAT_SLICE_BUDGETS) $(FLAT_REBUDGET_CASES)/$$name \
	        > $(FLAT_REBUDGET_CASES)/$$name.log 2>&1; then \
	        echo "flat-rebudget-fail: $$name passed, but must fail" >&2; exit 1; fi; \
	    grep -qF "FLAT FAIL: 1 slice port group sides outside the budget set rebudget: $$text" $(FLAT_REBUDGET_CASES)/$$name.log \
	        || { echo "flat-rebudget-fail: $$name failed for another reason" >&2; tail -3 $(FLAT_REBUDGET_CASES)/$$name.log; exit 1; }; \
	    echo "$$name: $$(grep -h 'FLAT FAIL' $(FLAT_REBUDGET_CASES)/$$name.log)"; \
	done
	@echo "flat-rebudget-fail: groups at their budgets pass, one over or under fails"

# ============================================================================
# Excerpts
# ============================================================================
# Summary, boundary tables and worst paths of FLAT_OUT, short enough to keep
# with a run record
.PHONY: flat-excerpt
flat-excerpt:
	test -n "$(FLAT_EXCERPT)" || { echo "flat-excerpt: set FLAT_EXCERPT to the folder for the excerpts" >&2; exit 1; }
	$(PYTHON) $(FLAT_ROOT)/scripts/flat_excerpt.py --root $(FLAT_ROOT) $(FLAT_OUT) $(FLAT_EXCERPT)

# ============================================================================
# Placed inputs
# ============================================================================
# Until the sign-off runs exist, netlists and estimated SPEF come from the
# placed databases. ASAP7 has one RC set, so the FF SPEF is a copy. There
# is no clock tree yet, so these inputs are timed with an ideal clock.
FLAT_PLACED := $(FLAT_WORK)/placed
FLAT_SLICE_ODB  ?= $(SLICE_RESULTS)/3_place.odb
FLAT_ENGINE_ODB ?= $(ENGINE_RESULTS)/3_place.odb

$(FLAT_PLACED)/pct_slice/layout/final.v: $(FLAT_SLICE_ODB) $(FLAT_ROOT)/scripts/flat_inputs.tcl
	mkdir -p $(FLAT_PLACED)/pct_slice/layout $(FLAT_PLACED)/pct_slice/parasitics
	$(SLICE_ORFS) run RUN_SCRIPT=$(FLAT_ROOT)/scripts/flat_inputs.tcl RUN_LOG_NAME_STEM=flat_inputs \
	    FLAT_ODB=$(FLAT_SLICE_ODB) FLAT_NETLIST=$@ \
	    FLAT_SPEF=$(FLAT_PLACED)/pct_slice/parasitics/SS.spef > /dev/null
	cp $(FLAT_PLACED)/pct_slice/parasitics/SS.spef $(FLAT_PLACED)/pct_slice/parasitics/FF.spef

$(FLAT_PLACED)/pct_engine/layout/final.v: $(FLAT_ENGINE_ODB) $(FLAT_ROOT)/scripts/flat_inputs.tcl
	mkdir -p $(FLAT_PLACED)/pct_engine/layout $(FLAT_PLACED)/pct_engine/parasitics
	$(ENGINE_ORFS) run RUN_SCRIPT=$(FLAT_ROOT)/scripts/flat_inputs.tcl RUN_LOG_NAME_STEM=flat_inputs \
	    FLAT_ODB=$(FLAT_ENGINE_ODB) FLAT_NETLIST=$@ \
	    FLAT_SPEF=$(FLAT_PLACED)/pct_engine/parasitics/SS.spef > /dev/null
	cp $(FLAT_PLACED)/pct_engine/parasitics/SS.spef $(FLAT_PLACED)/pct_engine/parasitics/FF.spef

FLAT_PLACED_INPUTS := $(FLAT_PLACED)/pct_slice/layout/final.v $(FLAT_PLACED)/pct_engine/layout/final.v

.PHONY: flat-placed
flat-placed: $(FLAT_PLACED_INPUTS)
	$(MAKE) --no-print-directory flat-timing FLAT_SLICE_RUN=$(FLAT_PLACED)/pct_slice \
	    FLAT_ENGINE_RUN=$(FLAT_PLACED)/pct_engine FLAT_OUT=$(FLAT_WORK)/placed_timing FLAT_IDEAL_CLOCK=1

# ============================================================================
# Expected failures
# ============================================================================
# Each case breaks one input of the placed set and must stop the session
# with its own message: a missing SPEF, a slice left unlinked, a slice SPEF
# cut after 2,000 nets, an unknown slice budget set, and an engine SDC whose
# clock uncertainty leaves negative setup slack at SS or hold slack at FF.
FLAT_FAIL ?= $(FLAT_WORK)/fail
FLAT_GOOD_SLICE_SPEF  := $(FLAT_PLACED)/pct_slice/parasitics/FF.spef
FLAT_GOOD_ENGINE_SPEF := $(FLAT_PLACED)/pct_engine/parasitics/FF.spef

# $(1) case, $(2) expected message, $(3) variables of the broken input
define flat_expect_failure
	@if $(MAKE) --no-print-directory -s flat-fail-session FLAT_FAIL_CASE=$(1) $(3) \
	    > $(FLAT_FAIL)/$(1).log 2>&1; then \
	    echo "flat-timing-fail: $(1) passed, but must fail" >&2; exit 1; fi
	@grep -q "FLAT FAIL: .*$(2)" $(FLAT_FAIL)/$(1).log \
	    || { echo "flat-timing-fail: $(1) failed for another reason" >&2; tail -5 $(FLAT_FAIL)/$(1).log; exit 1; }
	@echo "$(1): $$(grep -h 'FLAT FAIL' $(FLAT_FAIL)/$(1).log)"
endef

FLAT_FAIL_SLICE_SPEF  ?= $(FLAT_GOOD_SLICE_SPEF)
FLAT_FAIL_ENGINE_SPEF ?= $(FLAT_GOOD_ENGINE_SPEF)
FLAT_FAIL_CORNER      ?= ff

.PHONY: flat-fail-session flat-timing-fail
flat-fail-session:
	$(call flat_session,func,$(FLAT_FAIL_CORNER),$(FLAT_FAIL_SLICE_SPEF),$(FLAT_FAIL_ENGINE_SPEF),$(FLAT_FAIL)/$(FLAT_FAIL_CASE))

flat-timing-fail: $(FLAT_PLACED_INPUTS)
	rm -rf $(FLAT_FAIL)
	mkdir -p $(FLAT_FAIL)
	: > $(FLAT_FAIL)/empty.v
	awk '/^\*D_NET/ { count++ } count > 2000 { exit } { print }' $(FLAT_GOOD_SLICE_SPEF) > $(FLAT_FAIL)/short.spef
	$(call flat_expect_failure,missing_spef,missing input .*absent.spef, \
	    FLAT_SLICE_NETLIST=$(FLAT_PLACED)/pct_slice/layout/final.v \
	    FLAT_ENGINE_NETLIST=$(FLAT_PLACED)/pct_engine/layout/final.v \
	    FLAT_FAIL_ENGINE_SPEF=$(FLAT_FAIL)/absent.spef)
	$(call flat_expect_failure,unlinked_slice,module pct_slice not found, \
	    FLAT_SLICE_NETLIST=$(FLAT_FAIL)/empty.v \
	    FLAT_ENGINE_NETLIST=$(FLAT_PLACED)/pct_engine/layout/final.v)
	$(call flat_expect_failure,short_spef,partly annotated, \
	    FLAT_SLICE_NETLIST=$(FLAT_PLACED)/pct_slice/layout/final.v \
	    FLAT_ENGINE_NETLIST=$(FLAT_PLACED)/pct_engine/layout/final.v \
	    FLAT_FAIL_SLICE_SPEF=$(FLAT_FAIL)/short.spef)
	$(call flat_expect_failure,budget_set,SLICE_BUDGET_SET must be one of, \
	    FLAT_SLICE_NETLIST=$(FLAT_PLACED)/pct_slice/layout/final.v \
	    FLAT_ENGINE_NETLIST=$(FLAT_PLACED)/pct_engine/layout/final.v \
	    SLICE_BUDGET_SET=none)
	{ cat $(FLAT_ROOT)/constraints/pct_engine.sdc; echo "set_clock_uncertainty -setup 1000 [get_clocks clk]"; } \
	    > $(FLAT_FAIL)/setup_miss.sdc
	{ cat $(FLAT_ROOT)/constraints/pct_engine.sdc; echo "set_clock_uncertainty -hold 300 [get_clocks clk]"; } \
	    > $(FLAT_FAIL)/hold_miss.sdc
	$(call flat_expect_failure,setup_miss,func ss: setup WNS -[0-9.]* ps, \
	    FLAT_SLICE_NETLIST=$(FLAT_PLACED)/pct_slice/layout/final.v \
	    FLAT_ENGINE_NETLIST=$(FLAT_PLACED)/pct_engine/layout/final.v \
	    FLAT_FAIL_SLICE_SPEF=$(FLAT_PLACED)/pct_slice/parasitics/SS.spef \
	    FLAT_FAIL_ENGINE_SPEF=$(FLAT_PLACED)/pct_engine/parasitics/SS.spef \
	    FLAT_FAIL_CORNER=ss FLAT_IDEAL_CLOCK=1 FLAT_ENGINE_SDC=$(FLAT_FAIL)/setup_miss.sdc)
	$(call flat_expect_failure,hold_miss,func ff: hold WNS -[0-9.]* ps, \
	    FLAT_SLICE_NETLIST=$(FLAT_PLACED)/pct_slice/layout/final.v \
	    FLAT_ENGINE_NETLIST=$(FLAT_PLACED)/pct_engine/layout/final.v \
	    FLAT_IDEAL_CLOCK=1 FLAT_ENGINE_SDC=$(FLAT_FAIL)/hold_miss.sdc)
	@echo "flat-timing-fail: every broken input stopped the session"
