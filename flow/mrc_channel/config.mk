# ==============================================================================
# config.mk : flow settings of the channel partition
# ==============================================================================

export DESIGN_NAME     = mrc_channel
export DESIGN_NICKNAME = mrc_channel
include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk

export VERILOG_FILES   = $(shell tclsh $(MRC_ROOT)/scripts/design_files.tcl mrc_channel)
export SDC_FILE        = $(MRC_ROOT)/flow/constraints/mrc_channel_func.sdc
export SYNTH_SCRIPT    = $(MRC_ROOT)/flow/common/synth.tcl

# ------------------------------------------------------------------------------
# Buffer memories
# ------------------------------------------------------------------------------
export BUFFER_SRAM          = RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(BUFFER_SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(BUFFER_SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(BUFFER_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(BUFFER_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(BUFFER_SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_LIBS      = $(ADDITIONAL_SLOW_LIBS)

# ------------------------------------------------------------------------------
# Floorplan, derived from the synthesized area
# ------------------------------------------------------------------------------
-include $(MRC_BUILD)/outline/mrc_channel.mk
export FOOTPRINT_TCL       = $(MRC_ROOT)/flow/mrc_channel/pins.tcl
export MACRO_PLACEMENT_TCL = $(MRC_ROOT)/flow/mrc_channel/macros.tcl
export PDN_TCL             = $(MRC_ROOT)/flow/mrc_channel/pdn.tcl
export POST_PDN_TCL        = $(MRC_ROOT)/flow/mrc_channel/pdn_post.tcl

# ------------------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------------------
export PLACE_DENSITY       = 0.62
export SCAN_CHAINS         = clk:4
