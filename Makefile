# ==============================================================================
# Makefile : Siracusa-MRC implementation flow
# ==============================================================================
# Each stage has a key built from the content of its inputs, and reruns only
# when that key changes. The flow engine is OpenROAD-flow-scripts, driven
# through its own make targets with this project's settings and Tcl hooks.

MRC_ROOT  := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
BUILD     := $(MRC_ROOT)/build/flow
STAMPS    := $(BUILD)/stamps
NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export MRC_ROOT NUM_CORES FLOW_HOME PDK_ROOT

# ABC hangs with a long TMPDIR and no terminal
export TMPDIR := /tmp
export TERM   ?= xterm

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -e -c
.DEFAULT_GOAL := place

KEY      := tclsh $(MRC_ROOT)/scripts/stage_key.tcl
# The steps of make signoff run side by side and bring the same stamps up to
# date, so each make process writes its temporary stamp files under its own
# process id (two steps once removed each other's file and one step failed)
MRC_MAKE_PID := $(shell echo $$PPID)
ORFS      = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(MRC_ROOT)/flow/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) NUM_CORES=$(NUM_CORES)
RESULTS   = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
TOOLS    := yosys=$(shell yosys -V 2>/dev/null | tr -c 'A-Za-z0-9.+\n' '_') \
            openroad=$(shell openroad -version 2>/dev/null | head -1 | tr -c 'A-Za-z0-9.+\n' '_')

SRAM_LEF  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
CELL_LEF  := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
LEFS      := $(CELL_LEF) $(SRAM_LEF)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
             $(SRAM_LEF)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

CHANNEL   := $(call RESULTS,mrc_channel)
TOP       := $(call RESULTS,mrc_top)

COMMON    := flow/common/config.mk flow/common/setup.tcl flow/constraints/mrc_common.tcl
SYNTH     := flow/common/synth.tcl flow/common/abc.script
FLOORPLAN := flow/common/tracks.tcl flow/common/fastroute.tcl flow/common/tapcell.tcl \
             flow/common/floorplan_post.tcl flow/common/read_registers.tcl
GLOBAL    := flow/common/global_place_post.tcl flow/common/scan_stitch.tcl flow/common/clock_gates.tcl \
             flow/common/gate_place.tcl
PLACE     := flow/common/place_repair.tcl flow/common/report.tcl flow/common/detail_place_post.tcl

.SECONDARY:
.PHONY: FORCE
FORCE:

# ==============================================================================
# Synthesis
# ==============================================================================
# mrc_channel alone, mrc_top with mrc_channel as a black box

$(STAMPS)/%.yosys.key: FORCE
	@$(KEY) $@ $(shell tclsh scripts/design_files.tcl $*) $(wildcard designs/$*.json design.json) \
	  $(SYNTH) $(COMMON) flow/$*/config.mk $(TOOLS)

$(STAMPS)/%.yosys: $(STAMPS)/%.yosys.key
	$(call ORFS,$*) do-yosys-canonicalize do-yosys
	tclsh scripts/cell_count.tcl $(call RESULTS,$*)/1_2_yosys.v $(LEFS) | tee $(BUILD)/$*/cells.rpt
	touch $@

.PHONY: synth synth-channel synth-top
synth-channel: $(STAMPS)/mrc_channel.yosys
synth-top: $(STAMPS)/mrc_top.yosys
synth: synth-channel synth-top

# ==============================================================================
# Outlines
# ==============================================================================
# Both outlines come from both netlists, since the 2:1 die ties the partition
# shape to the strip's area.

$(STAMPS)/outline.key: $(STAMPS)/mrc_channel.yosys $(STAMPS)/mrc_top.yosys FORCE
	@$(KEY) $@ $(CHANNEL)/1_2_yosys.v $(TOP)/1_2_yosys.v flow/common/outline.tcl flow/common/census.tcl $(LEFS)

$(STAMPS)/outline: $(STAMPS)/outline.key
	tclsh flow/common/outline.tcl $(BUILD)/outline $(CHANNEL)/1_2_yosys.v $(TOP)/1_2_yosys.v $(LEFS)
	touch $@

# ==============================================================================
# Channel partition
# ==============================================================================

$(STAMPS)/mrc_channel.floorplan.key: $(STAMPS)/outline FORCE
	@$(KEY) $@ $(CHANNEL)/1_2_yosys.v $(BUILD)/outline/mrc_channel.mk $(COMMON) $(FLOORPLAN) \
	  flow/mrc_channel/config.mk flow/mrc_channel/pins.tcl flow/mrc_channel/macros.tcl \
	  flow/mrc_channel/pdn.tcl flow/mrc_channel/pdn_post.tcl flow/constraints/mrc_channel_func.sdc $(TOOLS)

$(STAMPS)/mrc_channel.floorplan: $(STAMPS)/mrc_channel.floorplan.key
	cp flow/constraints/mrc_channel_func.sdc $(CHANNEL)/1_2_yosys.sdc
	$(call ORFS,mrc_channel) do-1_synth do-floorplan
	touch $@

$(STAMPS)/mrc_channel.global_place.key: $(STAMPS)/mrc_channel.floorplan FORCE
	@$(KEY) $@ $(STAMPS)/mrc_channel.floorplan.key $(GLOBAL)

$(STAMPS)/mrc_channel.global_place: $(STAMPS)/mrc_channel.global_place.key
	$(call ORFS,mrc_channel) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/mrc_channel.place.key: $(STAMPS)/mrc_channel.global_place FORCE
	@$(KEY) $@ $(STAMPS)/mrc_channel.global_place.key $(PLACE)

$(STAMPS)/mrc_channel.place: $(STAMPS)/mrc_channel.place.key
	$(call ORFS,mrc_channel) do-3_4_place_resized do-3_5_place_dp
	$(call ORFS,mrc_channel) run RUN_SCRIPT=$(MRC_ROOT)/flow/common/place_repair.tcl \
	  RUN_LOG_NAME_STEM=3_6_place_repair
	touch $@

# Timing views and abstract of the placed partition, one session a corner
$(STAMPS)/mrc_channel.abstract.key: $(STAMPS)/mrc_channel.place FORCE
	@$(KEY) $@ $(STAMPS)/mrc_channel.place.key flow/common/abstract.tcl

$(STAMPS)/mrc_channel.abstract: $(STAMPS)/mrc_channel.abstract.key
	for corner in slow fast; do \
	  $(call ORFS,mrc_channel) run RUN_SCRIPT=$(MRC_ROOT)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=3_7_abstract_$$corner ABSTRACT_SOURCE=3_place CORNERS=$$corner; \
	done
	touch $@

# ==============================================================================
# Top level
# ==============================================================================
# The partitions are placed as the routed channel's hand-off views, which
# flow/views.mk writes. Its folders are named here, ahead of its inclusion.

CHANNEL_VIEWS       := $(MRC_ROOT)/build/views/mrc_channel
CHANNEL_VIEWS_STAMP := $(MRC_ROOT)/build/views/stamps/mrc_channel
TOP_GLOBAL          := $(GLOBAL) flow/mrc_top/global_place_post.tcl

$(STAMPS)/mrc_top.floorplan.key: $(STAMPS)/outline $(CHANNEL_VIEWS_STAMP) FORCE
	@$(KEY) $@ $(TOP)/1_2_yosys.v $(BUILD)/outline/mrc_top.mk $(COMMON) $(FLOORPLAN) \
	  $(CHANNEL_VIEWS)/mrc_channel.lef $(CHANNEL_VIEWS)/mrc_channel_slow.lib \
	  $(CHANNEL_VIEWS)/mrc_channel_typ.lib $(CHANNEL_VIEWS)/mrc_channel_fast.lib \
	  flow/mrc_top/config.mk flow/mrc_top/pins.tcl flow/mrc_top/macros.tcl \
	  flow/mrc_top/memory_registers.tcl flow/mrc_top/pdn.tcl flow/constraints/mrc_top_func.sdc \
  flow/constraints/mrc_blocks.tcl $(TOOLS)

$(STAMPS)/mrc_top.floorplan: $(STAMPS)/mrc_top.floorplan.key
	cp flow/constraints/mrc_top_func.sdc $(TOP)/1_2_yosys.sdc
	$(call ORFS,mrc_top) do-1_synth do-floorplan
	touch $@

$(STAMPS)/mrc_top.global_place.key: $(STAMPS)/mrc_top.floorplan FORCE
	@$(KEY) $@ $(STAMPS)/mrc_top.floorplan.key $(TOP_GLOBAL)

$(STAMPS)/mrc_top.global_place: $(STAMPS)/mrc_top.global_place.key
	$(call ORFS,mrc_top) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/mrc_top.place.key: $(STAMPS)/mrc_top.global_place FORCE
	@$(KEY) $@ $(STAMPS)/mrc_top.global_place.key $(PLACE)

$(STAMPS)/mrc_top.place: $(STAMPS)/mrc_top.place.key
	$(call ORFS,mrc_top) do-3_4_place_resized do-3_5_place_dp
	$(call ORFS,mrc_top) run RUN_SCRIPT=$(MRC_ROOT)/flow/common/place_repair.tcl \
	  RUN_LOG_NAME_STEM=3_6_place_repair
	touch $@

# ==============================================================================
# Congestion and pictures of the placed levels
# ==============================================================================
# A trial global route of the signal nets gives the overflow figure and the
# congestion map. The layout picture is drawn offscreen.

$(STAMPS)/%.congestion: $(STAMPS)/%.place flow/common/congestion.tcl
	$(call ORFS,$*) run RUN_SCRIPT=$(MRC_ROOT)/flow/common/congestion.tcl RUN_LOG_NAME_STEM=3_8_congestion
	touch $@

$(BUILD)/pictures/%_place.png: $(STAMPS)/%.place flow/common/picture.tcl
	$(call ORFS,$*) run RUN_SCRIPT=$(MRC_ROOT)/flow/common/picture.tcl RUN_LOG_NAME_STEM=3_9_picture \
	  PICTURE_DIR=$(BUILD)/pictures

.PHONY: congestion pictures
congestion: $(STAMPS)/mrc_channel.congestion $(STAMPS)/mrc_top.congestion
pictures: $(BUILD)/pictures/mrc_channel_place.png $(BUILD)/pictures/mrc_top_place.png

# ==============================================================================
# Checks
# ==============================================================================
# check_placed: constraints, macros and supplies of a placed database.
# check_floorplan: the plan's floorplan and scan targets. Rows of
# signoff/pending named check_floorplan.DESIGN.ITEM stand as pending.

CHECK = $(call ORFS,$(1)) run RUN_SCRIPT=$(MRC_ROOT)/scripts/$(2).tcl \
        RUN_LOG_NAME_STEM=$(2)_$(basename $(notdir $(3))) CHECK_ODB=$(3)

.PHONY: check-channel check-top
check-channel: $(STAMPS)/mrc_channel.place
	$(call CHECK,mrc_channel,check_placed,$(CHANNEL)/3_place.odb)
	$(call CHECK,mrc_channel,check_floorplan,$(CHANNEL)/2_floorplan.odb)
	$(call CHECK,mrc_channel,check_floorplan,$(CHANNEL)/3_place.odb)

check-top: $(STAMPS)/mrc_top.place
	$(call CHECK,mrc_top,check_placed,$(TOP)/3_place.odb)
	$(call CHECK,mrc_top,check_floorplan,$(TOP)/2_floorplan.odb)
	$(call CHECK,mrc_top,check_floorplan,$(TOP)/3_place.odb)

# Reset assertion on a clock edge and four-state simulation, on the RTL
.PHONY: check-reset-assert xstate
check-reset-assert:
	bash scripts/check_reset_assert.sh

xstate:
	bash tests/xstate/run.sh

# ==============================================================================
# Sign-off, early
# ==============================================================================
# The channel is judged on its globally placed database, the top on its
# synthesized netlist, as continuous integration places the channel alone.

.PHONY: signoff-early signoff-early-channel signoff-early-top
signoff-early-channel: $(STAMPS)/mrc_channel.global_place
	signoff run signoff/mrc_channel.toml --early $(CHANNEL)/3_3_place_gp.odb

signoff-early-top: $(STAMPS)/mrc_top.yosys
	signoff run signoff/mrc_top.toml --early $(TOP)/1_2_yosys.v

signoff-early: signoff-early-channel signoff-early-top

# ==============================================================================
# Continuous integration
# ==============================================================================
# scripts/ci.sh runs the steps and prints the tally. The flow step synthesizes
# both levels (the outline needs both) and places the channel globally.

.PHONY: ci ci-flow ci-check-placed ci-check-floorplan
ci:
	bash scripts/ci.sh

ci-flow: $(STAMPS)/mrc_channel.global_place $(STAMPS)/mrc_top.yosys

ci-check-placed: $(STAMPS)/mrc_channel.global_place
	$(call CHECK,mrc_channel,check_placed,$(CHANNEL)/3_3_place_gp.odb)

ci-check-floorplan: $(STAMPS)/mrc_channel.global_place
	$(call CHECK,mrc_channel,check_floorplan,$(CHANNEL)/2_floorplan.odb)
	$(call CHECK,mrc_channel,check_floorplan,$(CHANNEL)/3_3_place_gp.odb)

# ==============================================================================
# Targets
# ==============================================================================

.PHONY: floorplan place place-channel place-top
floorplan: $(STAMPS)/mrc_channel.floorplan
place-channel: $(STAMPS)/mrc_channel.place
place-top: $(STAMPS)/mrc_top.place
place: place-channel place-top

# ==============================================================================
# Back end
# ==============================================================================

include flow/backend.mk
include flow/top_backend.mk
include flow/checks.mk
include flow/pictures.mk
include flow/eco.mk
include flow/views.mk
include flow/handoff.mk
include flow/antenna.mk
include flow/power.mk

# ==============================================================================
# Sign-off of every level
# ==============================================================================
# Both levels are built to GDS with their closing stages, each level's views
# are written and checked ahead of its whole sign-off run, which compares the
# committed views with them ([[rebuilt]]), the partition is signed off before
# the top, since the top's check of its levels reads that run, and the
# project's own checks follow: floorplan and placement (utilization, channel
# width), scan shift, flat timing with clock insertion and skew, the clock
# trunk, the clock transition, metal space beside wide lines (M1.e to Mn.f),
# four-state simulation and reset assertion. flow/signoff.sh runs the
# independent steps side by side; every step runs, and the target fails at
# the end if one failed. A release runs make signoff SIGNOFF_FLAGS=--release.

SIGNOFF_CORES ?= 6
SIGNOFF_FLAGS ?=

.PHONY: signoff signoff-channel signoff-top
# Each level is signed off on its closing stage's database (flow/eco.mk).
signoff-channel: $(VIEWS_STAMPS)/mrc_channel
	signoff run signoff/mrc_channel.toml -D results=$(ECO_CHANNEL_RESULTS) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-top: $(ECO_TOP)
	signoff run signoff/mrc_top.toml -D results=$(call ECO_RESULTS,mrc_top) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff:
	MAKE="$(MAKE)" SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" bash flow/signoff.sh

.PHONY: clean-flow
clean-flow:
	rm -rf $(BUILD)
