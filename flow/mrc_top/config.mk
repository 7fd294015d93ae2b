# ==============================================================================
# config.mk : flow settings of the top level
# ==============================================================================

export DESIGN_NAME     = mrc_top
export DESIGN_NICKNAME = mrc_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common/config.mk

export VERILOG_FILES   = $(shell tclsh $(MRC_ROOT)/scripts/design_files.tcl mrc_top)
export SDC_FILE        = $(MRC_ROOT)/flow/constraints/mrc_top_func.sdc
export SYNTH_SCRIPT    = $(MRC_ROOT)/flow/common/synth.tcl
export SYNTH_BLACKBOXES = mrc_channel

# ------------------------------------------------------------------------------
# Frame memories and the hardened channel partition
# ------------------------------------------------------------------------------
# The partition's hand-off views, written from its closing stage's database
# and sign-off extraction, one mode and corner a session (flow/views.mk). The
# functional views serve both modes, since the partition's views of the two
# modes hold the same arcs.
export FRAME_SRAM      = RM_IHPSG13_1P_512x64_c2_bm_bist
export CHANNEL_VIEWS   = $(MRC_ROOT)/build/views/mrc_channel
export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(FRAME_SRAM).lef $(CHANNEL_VIEWS)/mrc_channel.lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(FRAME_SRAM).gds $(CHANNEL_VIEWS)/mrc_channel.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(FRAME_SRAM)_slow_1p08V_125C.lib $(CHANNEL_VIEWS)/mrc_channel_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(FRAME_SRAM)_fast_1p32V_m55C.lib $(CHANNEL_VIEWS)/mrc_channel_fast.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(FRAME_SRAM)_typ_1p20V_25C.lib $(CHANNEL_VIEWS)/mrc_channel_typ.lib
export ADDITIONAL_LIBS      = $(SRAM_DIR)/lib/$(FRAME_SRAM)_slow_1p08V_125C.lib

# Synthesis reads the memories' views but not the partition's, which is a
# black box there. The buffer memory's view lets the partition's own sources
# elaborate.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_LIBS) \
                   $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# ------------------------------------------------------------------------------
# Floorplan, derived from the synthesized area
# ------------------------------------------------------------------------------
-include $(MRC_BUILD)/outline/mrc_top.mk
export FOOTPRINT_TCL       = $(MRC_ROOT)/flow/mrc_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(MRC_ROOT)/flow/mrc_top/macros.tcl
export PDN_TCL             = $(MRC_ROOT)/flow/mrc_top/pdn.tcl
export POST_MACRO_PLACE_TCL = $(MRC_ROOT)/flow/mrc_top/memory_registers.tcl

# ------------------------------------------------------------------------------
# Placement and scan
# ------------------------------------------------------------------------------
# The four core chains pass through the matching chain of every partition,
# with a lockup latch at each partition's scan input.
export PLACE_DENSITY       = 0.62

# Global placement stops at 20% overflow. Below about 0.2 the top's placer
# gains density only by smearing the strip, with the wirelength up 8 to 12%
# every ten iterations. The divergence check reverted that in release 1.1,
# but a later run ran on to 0.10 with 28% more wirelength and its global
# route overflowed (run record Mends 02).
export GLOBAL_PLACEMENT_ARGS = -overflow 0.2
export SCAN_CHAINS         = clk:4 aclk:1 smp_clk:1
export SCAN_THROUGH        = mrc_channel
export POST_GLOBAL_PLACE_TCL = $(MRC_ROOT)/flow/mrc_top/global_place_post.tcl
