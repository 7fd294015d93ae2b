# ==============================================================================
# config.mk : flow settings shared by both levels
# ==============================================================================

export PLATFORM           = ihp-sg13g2
export MRC_ROOT          ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export MRC_BUILD         ?= $(MRC_ROOT)/build/flow
export FLOW_VARIANT       = base
export NUM_CORES         ?= 8

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------
export SRAM_DIR           = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export CORNERS            = slow fast
export LIB_FILES          = $(SLOW_LIB_FILES)
export LOAD_ADDITIONAL_FILES = 0

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 8695
export SYNTH_REPEATABLE_BUILD = 1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
export MAKE_TRACKS        = $(MRC_ROOT)/flow/common/tracks.tcl
export FASTROUTE_TCL      = $(MRC_ROOT)/flow/common/fastroute.tcl
export POST_FLOORPLAN_TCL = $(MRC_ROOT)/flow/common/floorplan_post.tcl
export TAPCELL_TCL        = $(MRC_ROOT)/flow/common/tapcell.tcl
export POST_MACRO_PLACE_TCL = $(MRC_ROOT)/flow/common/read_registers.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5

# ------------------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------------------
export POST_GLOBAL_PLACE_TCL   = $(MRC_ROOT)/flow/common/global_place_post.tcl
export POST_RESIZE_TCL         = $(MRC_ROOT)/flow/common/global_connect.tcl
export POST_DETAIL_PLACE_TCL   = $(MRC_ROOT)/flow/common/detail_place_post.tcl
export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export CAP_MARGIN              = 20
export SLEW_MARGIN             = 10
export TNS_END_PERCENT         = 100
export SKIP_REPORT_METRICS     = 0
