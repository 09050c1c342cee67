# ============================================================================
# setup.mk : ORFS design settings for pct_engine
# ============================================================================

ENGINE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT    := $(abspath $(ENGINE_FLOW_DIR)/../..)

export DESIGN_NAME     = pct_engine
export DESIGN_NICKNAME = pct_engine
export PLATFORM        = asap7
export FLOW_COMMON     = $(PROJECT_ROOT)/flow/common
export ENGINE_FLOW     = $(ENGINE_FLOW_DIR)

# ============================================================================
# Sources
# ============================================================================
# ENGINE_RTL and ENGINE_SLICE_VIEWS come from flow/pct_engine.mk, which also
# hashes them. The slice is read from its abstract only: its RTL is not in
# the list, so the synthesis front end takes pct_slice from the Liberty view.
ifeq ($(strip $(ENGINE_RTL)),)
  $(error ENGINE_RTL is empty: run the engine through flow/pct_engine.mk)
endif
ifeq ($(strip $(ENGINE_SLICE_VIEWS)),)
  $(error ENGINE_SLICE_VIEWS is empty: run the engine through flow/pct_engine.mk)
endif

export VERILOG_FILES      = $(ENGINE_RTL)
export SYNTH_HDL_FRONTEND = slang
export ENGINE_SDC         = $(PROJECT_ROOT)/constraints/pct_engine.sdc
export SDC_FILE           = $(ENGINE_SDC)

# The flow times the slices against ENGINE_TIMING_VIEWS: flow/pct_engine.mk
# gives it copies of the views whose input constraints are held to the
# slice port budgets (scripts/budget_views.py). Other users of this file
# (the hand-off views) read the slice views as they are.
export ENGINE_SLICE_VIEWS
ENGINE_TIMING_VIEWS ?= $(ENGINE_SLICE_VIEWS)
export ADDITIONAL_LEFS = $(ENGINE_SLICE_VIEWS)/pct_slice.lef
export ADDITIONAL_LIBS = $(ENGINE_TIMING_VIEWS)/pct_slice_ss.lib
export ADDITIONAL_GDS  = $(ENGINE_SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*

# ============================================================================
# Synthesis
# ============================================================================
# Synthesis and placement time at the slow corner. The first threshold
# voltage named gives the flops, ties and clock buffers. The hierarchy is
# kept, so that every cell carries its unit's name for the band net count.
# Note that each unit is then mapped as if its inputs arrived at the clock
# edge, so a late input (the pin decode into in_ready) can end up deep in
# the mapped logic.
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS  = 1000
export ABC_AREA                = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# ============================================================================
# Floorplan
# ============================================================================
# Instance names of the band units, from the RTL, for the band net count
# and the placement report. ENGINE_STATION_UNIT takes the slice index. The
# distributor's own cells (credits, in_ready, reset stages) count as west
# units with the decoder, and its repeater and stations apart.
export ENGINE_WEST_UNITS     = u_decoder u_sequencer u_collector u_distributor
export ENGINE_STATION_UNIT   = u_distributor/g_station[%d].u_station
export ENGINE_REPEATER_UNITS = u_distributor/u_repeater

export ENGINE_CHANNEL          = 5.4
export ENGINE_CORE_MARGIN      = 1.08
export ENGINE_BAND_TRACK_SHARE = 0.5
export ENGINE_PIN_TRACKS       = 2

export PRE_FLOORPLAN_TCL  = $(ENGINE_FLOW_DIR)/outline.tcl
export FOOTPRINT_TCL      = $(ENGINE_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(ENGINE_FLOW_DIR)/post_floorplan.tcl

# The keep-out beside a slice covers the whole channel, so no rows stand in
# it. Above and below a slice it leaves room to reach the slice pins.
export MACRO_ROWS_HALO_X = 2.7
export MACRO_ROWS_HALO_Y = 1.08

export POST_MACRO_PLACE_TCL = $(ENGINE_FLOW_DIR)/keepouts.tcl

export PDN_TCL      = $(ENGINE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(ENGINE_FLOW_DIR)/post_pdn.tcl

# ============================================================================
# Placement
# ============================================================================
export PLACE_DENSITY         = 0.45
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export POST_GLOBAL_PLACE_TCL = $(ENGINE_FLOW_DIR)/post_place.tcl
export PRE_RESIZE_TCL        = $(FLOW_COMMON)/repair_limits.tcl

# ============================================================================
# Corners from the clock tree on
# ============================================================================
# Placement repairs the slow corner alone. From the tree on, the flow holds
# both corners, each with the slice view of its own corner.
# The tree step reads copies of the slice views without their clock tree
# paths (ENGINE_CORNER_VIEWS), so that the builder balances the slices as
# plain sinks. clock.tcl then gives them a trunk of their own.
ENGINE_CORNER_VIEWS ?= $(ENGINE_TIMING_VIEWS)
ifeq ($(ENGINE_CORNERS),slow_fast)
  export CORNERS        = slow fast
  export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ENGINE_CORNER_VIEWS)/pct_slice_ss.lib
  export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ENGINE_CORNER_VIEWS)/pct_slice_ff.lib
endif

export HOLD_SLACK_MARGIN  = 5
export SETUP_SLACK_MARGIN = 5

# ============================================================================
# Clock tree
# ============================================================================
# The tree builder balances the band's registers against the slices'
# internal clock latency, which their Liberty views give at the clk pin.
# The slices count as plain sinks (no insertion delay): clock.tcl moves
# them to a trunk of their own after the tree.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# The band's 138 clock gates stand in groups of 16 in each station, and
# are clustered by station rather than by the stock 4 sinks up to 273 um
# apart.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
    -macro_clustering_size 16 -macro_clustering_max_diameter 30 -buf_list "$(CTS_BUF_LIST)"
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(ENGINE_FLOW_DIR)/pre_clock.tcl
export POST_CTS_TCL           = $(ENGINE_FLOW_DIR)/clock.tcl

# ============================================================================
# Routing
# ============================================================================
export SKIP_REPORT_METRICS  = 1
export PRE_GLOBAL_ROUTE_TCL = $(ENGINE_FLOW_DIR)/pre_route.tcl

# ============================================================================
# Final report
# ============================================================================
export PRE_FINAL_REPORT_TCL = $(ENGINE_FLOW_DIR)/final.tcl
