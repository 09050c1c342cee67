# ============================================================================
# Makefile : Ashwell-PCT build, test and sign-off
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -euo pipefail -c
ROOT        := $(CURDIR)
BUILD       := build
CORES       ?= 4
PYTHON      ?= python3

export TMPDIR ?= /tmp

.PHONY: all ci model-test sim bench-signoff mutants early check-floorplan signoff clean

all: ci

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
model-test:
	$(PYTHON) model/test_pct_model.py

# ----------------------------------------------------------------------------
# Testbench on the RTL (own quick build, every run)
# ----------------------------------------------------------------------------
RTL_FILES   := $(shell $(PYTHON) scripts/design_files.py designs/pct_engine.json files)
BENCH_FILES := $(shell $(PYTHON) scripts/design_files.py designs/pct_engine.json bench)
SIM_MODELS  := tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv
SIM_DIR     := $(BUILD)/sim

$(SIM_DIR)/Vpct_engine_tb: $(RTL_FILES) $(BENCH_FILES) $(SIM_MODELS)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j $(CORES) --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	  --top-module pct_engine_tb -Mdir $(SIM_DIR) -o Vpct_engine_tb \
	  $(RTL_FILES) $(SIM_MODELS) $(BENCH_FILES) >$(SIM_DIR)/build.log 2>&1 || { tail -40 $(SIM_DIR)/build.log; exit 1; }

sim: $(SIM_DIR)/Vpct_engine_tb
	$(PYTHON) scripts/design_files.py designs/pct_engine.json plusargs | while read -r args; do \
	  echo "== $$args"; \
	  $(SIM_DIR)/Vpct_engine_tb $$args +period_ns=1 | grep -v "^- " | tail -4; \
	done

# ----------------------------------------------------------------------------
# Sign-off command, function checks (each run in its own folder)
# ----------------------------------------------------------------------------
bench-signoff:
	signoff run signoff/pct_engine.toml -j $(CORES) --only lock,design,bench --out $(BUILD)/signoff/ci_engine_bench
	signoff run signoff/pct_slice.toml -j $(CORES) --only lock,design,bench --out $(BUILD)/signoff/ci_slice_bench

mutants:
	signoff run signoff/pct_engine.toml -j $(CORES) --only mutants --out $(BUILD)/signoff/ci_engine_mutants

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------
include flow/pct_slice.mk
include flow/pct_engine.mk
include flow/flat.mk

SLICE_PLACED := $(BUILD)/pct_slice/results/asap7/pct_slice/base/3_place.odb
ENGINE_SYNTH := $(BUILD)/pct_engine/results/asap7/pct_engine/base/1_2_yosys.v

early: slice-place engine-synth
	signoff run signoff/pct_slice.toml -j $(CORES) --early $(SLICE_PLACED) --out $(BUILD)/signoff/ci_slice_early
	signoff run signoff/pct_engine.toml -j $(CORES) --early $(ENGINE_SYNTH) --out $(BUILD)/signoff/ci_engine_early

check-floorplan: slice-check

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The function checks and mutants run beside the slice flow.
ci:
	$(MAKE) --no-print-directory -j 3 model-test bench-signoff mutants slice-place
	$(MAKE) --no-print-directory early check-floorplan
