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

.PHONY: all ci model-test sim sim-large bench-signoff mutants coverage early check-floorplan signoff clean \
        check-layout check-layout-selftest clock-report fanout-report \
        scan-sim scan-sim-slice scan-sim-engine scan-sim-broken reset-sim reset-sim-broken reset-runs-broken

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

# Groups above 2^23 rows, about 38 million cycles, so not among the sign-off runs
sim-large: $(SIM_DIR)/Vpct_engine_tb
	$(SIM_DIR)/Vpct_engine_tb +test=large +period_ns=1 | grep -v "^- " >$(SIM_DIR)/large.log || { tail -5 $(SIM_DIR)/large.log; exit 1; }
	tail -3 $(SIM_DIR)/large.log
	test "$$(tail -1 $(SIM_DIR)/large.log)" = "BENCH PASS"

# Two copies of the RTL must fail every reset_random run: one without the
# reset of the in_ready registers, one whose collector never sees reset.
RESET_RUNS_DIR := $(BUILD)/reset_runs

reset-runs-broken:
	rm -rf $(RESET_RUNS_DIR)
	mkdir -p $(RESET_RUNS_DIR)/ready $(RESET_RUNS_DIR)/collector
	cp -r rtl $(RESET_RUNS_DIR)/ready/
	cp -r rtl $(RESET_RUNS_DIR)/collector/
	perl -pi -e 's/if \(!pin_rst_n\) begin/if (0) begin/' $(RESET_RUNS_DIR)/ready/rtl/pct_distributor.sv
	perl -pi -e 's/reset_n <= band_rst_n;/reset_n <= 1;/' $(RESET_RUNS_DIR)/collector/rtl/pct_collector.sv
	test "$$(grep -c 'if (0) begin' $(RESET_RUNS_DIR)/ready/rtl/pct_distributor.sv)" -eq 1
	test "$$(grep -c 'reset_n <= 1;' $(RESET_RUNS_DIR)/collector/rtl/pct_collector.sv)" -eq 1
	$(PYTHON) scripts/design_files.py designs/pct_engine.json plusargs | grep -F 'test=reset_random' >$(RESET_RUNS_DIR)/runs.txt
	for breakage in ready collector; do \
	  verilator --binary --timing -j $(CORES) --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
	    --top-module pct_engine_tb -Mdir $(RESET_RUNS_DIR)/$$breakage/obj -o Vpct_engine_tb \
	    $(addprefix $(RESET_RUNS_DIR)/$$breakage/,$(RTL_FILES)) $(SIM_MODELS) $(BENCH_FILES) \
	    >$(RESET_RUNS_DIR)/$$breakage/build.log 2>&1 || { tail -40 $(RESET_RUNS_DIR)/$$breakage/build.log; exit 1; }; \
	  index=0; \
	  while read -r args; do \
	    index=$$((index + 1)); \
	    log=$(RESET_RUNS_DIR)/$$breakage/run_$$index.log; \
	    $(RESET_RUNS_DIR)/$$breakage/obj/Vpct_engine_tb $$args +period_ns=1 </dev/null >$$log 2>&1 || true; \
	    if ! grep -q '^BENCH FAIL' $$log; then \
	      echo "reset-runs-broken: $$breakage not detected by $$args"; exit 1; \
	    fi; \
	    echo "reset-runs-broken: $$breakage detected by $$args,$$(grep -m1 '^BENCH FAIL test' $$log | cut -d: -f2-)"; \
	  done <$(RESET_RUNS_DIR)/runs.txt; \
	done

# ----------------------------------------------------------------------------
# Sign-off command, function checks (each run in its own folder)
# ----------------------------------------------------------------------------
bench-signoff:
	signoff run signoff/pct_engine.toml -j $(CORES) --only lock,design,bench --out $(BUILD)/signoff/ci_engine_bench
	signoff run signoff/pct_slice.toml -j $(CORES) --only lock,design,bench --out $(BUILD)/signoff/ci_slice_bench

mutants:
	signoff run signoff/pct_engine.toml -j $(CORES) --only mutants --out $(BUILD)/signoff/ci_engine_mutants

# The slice is measured as u_slice0 under the engine testbench.
coverage:
	signoff run signoff/pct_engine.toml -j $(CORES) --only coverage --out $(BUILD)/signoff/cov_engine
	signoff run signoff/pct_slice.toml -j $(CORES) --only coverage --out $(BUILD)/signoff/cov_slice

# ----------------------------------------------------------------------------
# Physical flow
# ----------------------------------------------------------------------------
include flow/pct_slice.mk
include flow/pct_engine.mk
include flow/handoff.mk
include flow/ir.mk
include flow/pictures.mk
include flow/flat.mk

# The early engine check runs on a synthesis of its own (variant early) on
# the placed slice views, so that it needs no routed slice.
SLICE_PLACED := $(BUILD)/pct_slice/results/asap7/pct_slice/base/3_place.odb
ENGINE_EARLY := $(BUILD)/pct_engine/results/asap7/pct_engine/early/1_2_yosys.v

early: slice-place
	$(MAKE) --no-print-directory engine-synth ENGINE_VARIANT=early ENGINE_SLICE_VIEWS=$(abspath $(BUILD))/pct_slice/views_placed
	signoff run signoff/pct_slice.toml -j $(CORES) --early $(SLICE_PLACED) --out $(BUILD)/signoff/ci_slice_early
	signoff run signoff/pct_engine.toml -j $(CORES) --early $(ENGINE_EARLY) -D views=build/pct_slice/views_placed \
	  --out $(BUILD)/signoff/ci_engine_early

check-floorplan: slice-check

# ----------------------------------------------------------------------------
# Layout checks and clock report (final databases, not in CI)
# ----------------------------------------------------------------------------
SLICE_FINAL_DB    ?= $(SLICE_RESULTS)/6_final.odb
ENGINE_FINAL_DB   ?= $(ENGINE_RESULTS)/6_final.odb
SLICE_CLOCK_DB    ?= $(SLICE_FINAL_DB)
ENGINE_CLOCK_DB   ?= $(ENGINE_FINAL_DB)
SLICE_CLOCK_LIBS  ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
ENGINE_CLOCK_LIBS ?= $(ENGINE_SLICE_VIEWS)/pct_slice_$(1).lib
SLICE_CLOCK_SPEF  ?= $(SLICE_RESULTS)/6_final.spef
ENGINE_CLOCK_SPEF ?= $(ENGINE_RESULTS)/6_final.spef
CHECK_DIR         := $(BUILD)/checks

# Both levels always run. The log is shown whole when it holds no verdict.
define layout_check
	CHECK_DB=$(2) CHECK_LEVEL=$(1) openroad -exit -no_init scripts/check_layout.tcl \
	    > $(CHECK_DIR)/layout_$(1).log 2>&1 || status=1; \
	grep -E '^(pass|FAIL|check_layout)' $(CHECK_DIR)/layout_$(1).log \
	    || { tail -20 $(CHECK_DIR)/layout_$(1).log; status=1; };
endef

check-layout:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(call layout_check,slice,$(SLICE_FINAL_DB)) \
	$(call layout_check,engine,$(ENGINE_FINAL_DB)) \
	exit $$status

check-layout-selftest:
	scripts/selftest_layout.sh $(SLICE_FINAL_DB) $(ENGINE_FINAL_DB) $(CHECK_DIR)/selftest

# $(1) level and corner, $(2) database, $(3) SDC, $(4) macro views, $(5) SPEF, $(6) corner
define clock_report
	CLOCK_DB=$(2) CLOCK_SDC=$(3) CLOCK_LIBS="$(4)" CLOCK_SPEF=$(5) CLOCK_CORNER=$(6) \
	    openroad -exit -no_init scripts/report_clock.tcl > $(CHECK_DIR)/clock_$(1).log 2>&1 || status=1; \
	sed -nE '/^Clock clk/,/^(report_clock|FAIL)/{/^FAIL/!p}' $(CHECK_DIR)/clock_$(1).log; \
	grep -q '^report_clock: done' $(CHECK_DIR)/clock_$(1).log \
	    || { grep '^FAIL' $(CHECK_DIR)/clock_$(1).log || tail -5 $(CHECK_DIR)/clock_$(1).log; status=1; };
endef

clock-report:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(call clock_report,slice,$(SLICE_CLOCK_DB),constraints/pct_slice.sdc,$(SLICE_CLOCK_LIBS),$(SLICE_CLOCK_SPEF),SS) \
	$(call clock_report,engine,$(ENGINE_CLOCK_DB),constraints/pct_engine.sdc,$(call ENGINE_CLOCK_LIBS,ss),$(ENGINE_CLOCK_SPEF),SS) \
	$(call clock_report,slice_ff,$(SLICE_CLOCK_DB),constraints/pct_slice.sdc,$(SLICE_CLOCK_LIBS),$(SLICE_CLOCK_SPEF),FF) \
	$(call clock_report,engine_ff,$(ENGINE_CLOCK_DB),constraints/pct_engine.sdc,$(call ENGINE_CLOCK_LIBS,ff),$(ENGINE_CLOCK_SPEF),FF) \
	exit $$status

# The ten largest-fanout nets of each level with their worst slew, at SS and FF
SLICE_FANOUT_LIBS  = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
ENGINE_FANOUT_LIBS = $(ENGINE_SLICE_VIEWS)/pct_slice_$(1).lib

define fanout_report
	FANOUT_DB=$(2) FANOUT_SDC=$(3) FANOUT_SPEF=$(4) FANOUT_CORNER=$(5) FANOUT_LIBS="$(6)" \
	SLICE_MODE=func ENGINE_MODE=func openroad -exit -no_init scripts/report_fanout.tcl \
	    > $(CHECK_DIR)/fanout_$(1)_$(5).log 2>&1 || status=1; \
	sed -n '/^Largest/,/^report_fanout/p' $(CHECK_DIR)/fanout_$(1)_$(5).log; \
	grep -q '^report_fanout: done' $(CHECK_DIR)/fanout_$(1)_$(5).log \
	    || { grep '^FAIL' $(CHECK_DIR)/fanout_$(1)_$(5).log || tail -5 $(CHECK_DIR)/fanout_$(1)_$(5).log; status=1; };
endef

fanout-report:
	@mkdir -p $(CHECK_DIR)
	@status=0; \
	$(call fanout_report,slice,$(SLICE_FINAL_DB),constraints/pct_slice.sdc,$(SLICE_CLOCK_SPEF),SS,$(SLICE_FANOUT_LIBS)) \
	$(call fanout_report,slice,$(SLICE_FINAL_DB),constraints/pct_slice.sdc,$(SLICE_CLOCK_SPEF),FF,$(SLICE_FANOUT_LIBS)) \
	$(call fanout_report,engine,$(ENGINE_FINAL_DB),constraints/pct_engine.sdc,$(ENGINE_CLOCK_SPEF),SS,$(call ENGINE_FANOUT_LIBS,ss)) \
	$(call fanout_report,engine,$(ENGINE_FINAL_DB),constraints/pct_engine.sdc,$(ENGINE_CLOCK_SPEF),FF,$(call ENGINE_FANOUT_LIBS,ff)) \
	exit $$status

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
# Coverage runs from the RTL freeze on.
ci:
	$(MAKE) --no-print-directory -j 4 model-test bench-signoff mutants coverage slice-place
	$(MAKE) --no-print-directory early check-floorplan flat-rebudget-fail

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level from its sources to GDS, the hand-off views of both levels,
# the sign-off command at both levels, the engine's own IR analysis (which
# reads both sign-off runs' power) and the project's own checks. It takes
# hours and runs outside CI. Each step runs even when an earlier check
# fails, and the target fails if any of them did.
SIGNOFF_OUT := $(BUILD)/signoff

signoff:
	$(MAKE) --no-print-directory slice-handoff
	$(MAKE) --no-print-directory engine-final
	@status=0; \
	signoff run signoff/pct_slice.toml -j 8 --record --out $(SIGNOFF_OUT)/pct_slice || status=1; \
	signoff run signoff/pct_engine.toml -j 8 --record --out $(SIGNOFF_OUT)/pct_engine || status=1; \
	$(MAKE) --no-print-directory engine-handoff || status=1; \
	$(MAKE) --no-print-directory ir-engine || status=1; \
	$(MAKE) --no-print-directory scan-sim SCAN_SLICE_ODB=$(SLICE_RESULTS)/6_final.odb SCAN_ENGINE_ODB=$(ENGINE_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory reset-sim || status=1; \
	$(MAKE) --no-print-directory check-layout || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory flat-inputs flat-timing || status=1; \
	exit $$status
