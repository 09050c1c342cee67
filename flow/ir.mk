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

# Two spoiled copies must fail on the slice they spoil, on both rails: one
# without the engine's M7 straps over that slice, which cuts it off, and one
# with one M7 strap in eight of each net left over it, whose drop must exceed
# the limit there.
# $(1) mode, $(2) pattern of the expected FAIL lines
define ir_engine_spoiled
	@mkdir -p $(IR_DIR)/broken_$(1)
	openroad -python -exit $(IR_ROOT)/scripts/ir_engine_spoil.py \
	    $(IR_ENGINE_ODB) $(IR_BROKEN_SLICE) $(IR_DIR)/broken_$(1)/6_final.odb $(1)
	@if $(call ir_engine,$(IR_DIR)/broken_$(1)/6_final.odb,$(IR_DIR)/broken_$(1)); then \
	  echo "ir-engine-broken: $(1) M7 straps over $(IR_BROKEN_SLICE) not detected"; exit 1; \
	fi
	@grep -E '^(pass|FAIL) ' $(IR_DIR)/broken_$(1)/ir_engine.log || tail -20 $(IR_DIR)/broken_$(1)/ir_engine.log
	@test "$$(grep -cE '^FAIL V(DD|SS) $(2)' $(IR_DIR)/broken_$(1)/ir_engine.log)" -ge 2 \
	    || { echo "ir-engine-broken: the $(1) case failed, but not as expected on $(IR_BROKEN_SLICE) for both rails"; exit 1; }
	@echo "ir-engine-broken: $(1) M7 straps over $(IR_BROKEN_SLICE) detected as expected"
endef

ir-engine-broken:
	$(call ir_engine_spoiled,cut,cut off from the M9 pins: $(IR_BROKEN_SLICE) )
	$(call ir_engine_spoiled,thin,[0-9.]+ % .* at $(IR_BROKEN_SLICE) )
