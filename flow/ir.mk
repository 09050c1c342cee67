# ============================================================================
# ir.mk : engine static IR drop with the slices' own currents
# ============================================================================

IR_ROOT              := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
IR_ENGINE_ODB        ?= $(IR_ROOT)/build/pct_engine/results/asap7/pct_engine/base/6_final.odb
IR_SLICE_POWER_FILE  ?= $(IR_ROOT)/build/signoff/pct_slice/report.json
IR_SLICE_CURRENT_DIR ?= $(IR_ROOT)/build/signoff/pct_slice/ir
IR_BAND_POWER_FILE   ?= $(IR_ROOT)/build/signoff/pct_engine/power/instances.tsv
IR_DIR               ?= $(IR_ROOT)/build/ir
IR_BROKEN_SLICE      ?= u_slice3

.PHONY: ir-engine ir-engine-broken

# $(1) database, $(2) output folder
ir_engine = IR_ENGINE_ODB=$(1) IR_SLICE_POWER_FILE=$(IR_SLICE_POWER_FILE) IR_SLICE_CURRENT_DIR=$(IR_SLICE_CURRENT_DIR) \
    IR_BAND_POWER_FILE=$(IR_BAND_POWER_FILE) IR_OUT=$(2) \
    openroad -exit -no_init -threads 4 $(IR_ROOT)/scripts/ir_engine.tcl > $(2)/ir_engine.log 2>&1

# The log is shown whole when it holds no verdict.
ir-engine:
	@mkdir -p $(IR_DIR)/engine
	@status=0; \
	$(call ir_engine,$(IR_ENGINE_ODB),$(IR_DIR)/engine) || status=1; \
	grep -E '^(current|slices|band|drop|pass|FAIL) ' $(IR_DIR)/engine/ir_engine.log || true; \
	grep -q '^ir_engine: ' $(IR_DIR)/engine/ir_engine.log || { tail -20 $(IR_DIR)/engine/ir_engine.log; status=1; }; \
	exit $$status

# A copy without the engine's M7 straps over one slice must fail on that
# slice, on both rails.
ir-engine-broken:
	@mkdir -p $(IR_DIR)/broken
	openroad -python -exit $(IR_ROOT)/scripts/ir_engine_spoil.py \
	    $(IR_ENGINE_ODB) $(IR_BROKEN_SLICE) $(IR_DIR)/broken/6_final.odb
	@if $(call ir_engine,$(IR_DIR)/broken/6_final.odb,$(IR_DIR)/broken); then \
	  echo "ir-engine-broken: missing M7 straps over $(IR_BROKEN_SLICE) not detected"; exit 1; \
	fi
	@grep -E '^(pass|FAIL) ' $(IR_DIR)/broken/ir_engine.log || tail -20 $(IR_DIR)/broken/ir_engine.log
	@test "$$(grep -cE '^FAIL .*\b$(IR_BROKEN_SLICE)\b' $(IR_DIR)/broken/ir_engine.log)" -ge 2 \
	    || { echo "ir-engine-broken: the check failed, but not on $(IR_BROKEN_SLICE) for both rails"; exit 1; }
	@echo "ir-engine-broken: missing M7 straps over $(IR_BROKEN_SLICE) detected as expected"
