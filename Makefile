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

.PHONY: all ci model-test sim bench-signoff mutants early check-floorplan signoff clean \
        scan-sim scan-sim-slice scan-sim-engine scan-sim-broken reset-sim reset-sim-broken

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

SLICE_PLACED := $(BUILD)/pct_slice/results/asap7/pct_slice/base/3_place.odb
ENGINE_SYNTH := $(BUILD)/pct_engine/results/asap7/pct_engine/base/1_2_yosys.v

early: slice-place engine-synth
	signoff run signoff/pct_slice.toml -j $(CORES) --early $(SLICE_PLACED) --out $(BUILD)/signoff/ci_slice_early
	signoff run signoff/pct_engine.toml -j $(CORES) --early $(ENGINE_SYNTH) --out $(BUILD)/signoff/ci_engine_early

check-floorplan: slice-check

# ----------------------------------------------------------------------------
# Scan shift simulation on gate netlists
# ----------------------------------------------------------------------------
# The final databases can be given instead, for example
# make scan-sim SCAN_SLICE_ODB=build/.../6_final.odb SCAN_ENGINE_ODB=...
SCAN_SLICE_ODB  ?= $(SLICE_PLACED)
SCAN_ENGINE_ODB ?= $(BUILD)/pct_engine/results/asap7/pct_engine/base/3_place.odb
SCAN_DIR        := $(BUILD)/scan

scan-sim: scan-sim-slice scan-sim-engine

scan-sim-slice:
	mkdir -p $(SCAN_DIR)
	NETLIST_ODB=$(SCAN_SLICE_ODB) NETLIST_OUT=$(SCAN_DIR)/pct_slice.v \
	  openroad -exit -no_init scripts/write_netlist.tcl > $(SCAN_DIR)/pct_slice_netlist.log 2>&1
	$(PYTHON) scripts/scan_sim.py --top pct_slice --netlist $(SCAN_DIR)/pct_slice.v --work $(SCAN_DIR)/pct_slice

scan-sim-engine:
	mkdir -p $(SCAN_DIR)/pct_engine
	NETLIST_ODB=$(SCAN_SLICE_ODB) NETLIST_OUT=$(SCAN_DIR)/pct_engine/pct_slice.v \
	  openroad -exit -no_init scripts/write_netlist.tcl > $(SCAN_DIR)/pct_engine/pct_slice_netlist.log 2>&1
	NETLIST_ODB=$(SCAN_ENGINE_ODB) NETLIST_OUT=$(SCAN_DIR)/pct_engine/pct_engine.v \
	  openroad -exit -no_init scripts/write_netlist.tcl > $(SCAN_DIR)/pct_engine/pct_engine_netlist.log 2>&1
	$(PYTHON) scripts/scan_sim.py --top pct_engine --work $(SCAN_DIR)/pct_engine --timeout 7200 \
	  --netlist $(SCAN_DIR)/pct_engine/pct_engine.v $(SCAN_DIR)/pct_engine/pct_slice.v

# Two broken copies of the slice netlist must both fail: one with the scan
# inputs of two neighbouring flops swapped, one with a flop's scan enable tied low.
scan-sim-broken:
	mkdir -p $(SCAN_DIR)/broken
	NETLIST_ODB=$(SCAN_SLICE_ODB) NETLIST_OUT=$(SCAN_DIR)/broken/pct_slice.v \
	  openroad -exit -no_init scripts/write_netlist.tcl > $(SCAN_DIR)/broken/pct_slice_netlist.log 2>&1
	for breakage in swap enable; do \
	  if $(PYTHON) scripts/scan_sim.py --top pct_slice --netlist $(SCAN_DIR)/broken/pct_slice.v \
	      --work $(SCAN_DIR)/broken/$$breakage --break $$breakage; then \
	    echo "scan-sim-broken: $$breakage not detected"; exit 1; \
	  fi; \
	  echo "scan-sim-broken: $$breakage detected as expected"; \
	done

# ----------------------------------------------------------------------------
# Four-state reset simulation of the RTL
# ----------------------------------------------------------------------------
RESET_DIR := $(BUILD)/reset

reset-sim:
	scripts/reset_sim.sh $(RESET_DIR)/rtl

# A copy of the RTL without the reset of the two in_ready registers must fail.
reset-sim-broken:
	rm -rf $(RESET_DIR)/broken
	mkdir -p $(RESET_DIR)/broken
	cp -r rtl tb $(RESET_DIR)/broken/
	perl -pi -e 's/if \(!pin_rst_n\) begin/if (0) begin/' $(RESET_DIR)/broken/rtl/pct_distributor.sv
	test "$$(grep -c 'if (0) begin' $(RESET_DIR)/broken/rtl/pct_distributor.sv)" -eq 1
	if scripts/reset_sim.sh $(RESET_DIR)/broken/work $(RESET_DIR)/broken; then \
	  echo "reset-sim-broken: missing in_ready reset not detected"; exit 1; \
	fi
	echo "reset-sim-broken: missing in_ready reset detected as expected"

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# The function checks and mutants run beside the slice flow.
ci:
	$(MAKE) --no-print-directory -j 3 model-test bench-signoff mutants slice-place
	$(MAKE) --no-print-directory early check-floorplan
