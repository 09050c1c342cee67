# ============================================================================
# setup.mk : ORFS design settings for pct_slice
# ============================================================================

SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT   := $(abspath $(SLICE_FLOW_DIR)/../..)

export DESIGN_NAME     = pct_slice
export DESIGN_NICKNAME = pct_slice
export PLATFORM        = asap7
export FLOW_COMMON     = $(PROJECT_ROOT)/flow/common

# ============================================================================
# Sources
# ============================================================================
# SLICE_RTL comes from flow/pct_slice.mk, which also hashes it.
ifeq ($(strip $(SLICE_RTL)),)
  $(error SLICE_RTL is empty: run the slice through flow/pct_slice.mk)
endif

export VERILOG_FILES      = $(SLICE_RTL)
export SYNTH_HDL_FRONTEND = slang
export SLICE_SDC          = $(PROJECT_ROOT)/constraints/pct_slice.sdc
export SDC_FILE           = $(SLICE_SDC)
export SLICE_BUDGETS      = $(PROJECT_ROOT)/constraints/pct_slice_budgets.tcl

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# ============================================================================
# Synthesis
# ============================================================================
# Synthesis and placement time at the slow corner. The first threshold
# voltage named gives the flops, ties and clock buffers.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ABC_AREA               = 0
export SYNTH_ARGS             = -noabc
export ADDER_MAP_FILE         =

# ============================================================================
# Floorplan
# ============================================================================
# The core is fixed from the routed cell area of run S5 (doc/spec.rst,
# section 10.1). SLICE_GROWTH only gives the expected utilization in the log.
export SLICE_UTILIZATION     = 54
export SLICE_CORE_WIDTH      = 134.676
export SLICE_CORE_HEIGHT     = 87.480
export SLICE_GROWTH          = 13
export SLICE_CHANNEL         = 8.0
export SLICE_CHANNEL_DENSITY = 50
export SLICE_CORE_MARGIN     = 1.08
export SLICE_PIN_LAYER       = M5
export SLICE_PIN_PITCH       = 0.576

# The floorplan script runs as FOOTPRINT_TCL, so the flow's own pin placer
# leaves the ports where it puts them.
export PRE_FLOORPLAN_TCL  = $(SLICE_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL      = $(SLICE_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/post_floorplan.tcl

export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54

export PDN_TCL      = $(SLICE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(SLICE_FLOW_DIR)/post_pdn.tcl

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY         = 0.50
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/post_place.tcl
export PRE_RESIZE_TCL        = $(FLOW_COMMON)/repair_limits.tcl
export POST_DETAIL_PLACE_TCL = $(SLICE_FLOW_DIR)/post_detail_place.tcl

# ============================================================================
# Corners from the clock tree on
# ============================================================================
# Placement repairs the slow corner alone. From the tree on, the flow holds
# both corners, so that hold is repaired at the fast one. The register file
# has a typical view only, which serves both.
ifeq ($(SLICE_CORNERS),slow_fast)
  export CORNERS        = slow fast
  export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
  export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
endif

# Sign-off times hold 4 to 6 ps worse on the flat engine than in the slice
# alone, so the slice keeps a margin beyond that.
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 5

# ============================================================================
# Clock tree
# ============================================================================
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(SLICE_FLOW_DIR)/pre_clock.tcl
export POST_CTS_TCL           = $(SLICE_FLOW_DIR)/clock.tcl

# ============================================================================
# Routing
# ============================================================================
export SKIP_REPORT_METRICS   = 1
export PRE_GLOBAL_ROUTE_TCL  = $(SLICE_FLOW_DIR)/pre_route.tcl
export POST_DETAIL_ROUTE_TCL = $(SLICE_FLOW_DIR)/post_route.tcl
