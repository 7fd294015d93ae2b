# ==============================================================================
# eco.mk : closing repairs on each level's routed database
# ==============================================================================
# Included by the Makefile after flow/backend.mk and flow/top_backend.mk. The
# stage reads a level's routed database with the parasitics that the level's
# own sign-off run extracted, repairs what is left (flow/eco/eco.tcl), and
# writes its own database, DEF, netlist, SPEF and GDS in a work folder of its
# own, as the flow's variant eco. A level with nothing to fix is written
# again unchanged.

ECO            := $(MRC_ROOT)/build/eco
ECO_STAMPS     := $(ECO)/stamps
ECO_HOOKS      := flow/eco
ECO_COMMON     := $(ECO_HOOKS)/eco.tcl $(ECO_HOOKS)/figures.tcl $(ECO_HOOKS)/trunk_hold.tcl \
                  flow/common/trunk_route.tcl flow/common/setup.tcl \
                  flow/common/report.tcl flow/common/fastroute.tcl flow/common/config.mk \
                  flow/constraints/mrc_common.tcl
ECO_CORNERS    := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
ECO_RESULTS     = $(ECO)/$(1)/results/ihp-sg13g2/$(1)/eco
ECO_PARASITICS  = $(MRC_ROOT)/build/signoff/$(1)/parasitics

# Four threads in every step, so that runs repeat exactly
ECO_CORES      := 4

# ==============================================================================
# Repair margins
# ==============================================================================
# repair_design works 10% inside the slew limits, since rerouting a changed
# net moves its extracted load. Setup and hold are repaired to their limits,
# as the sign-off parasitics are read.
ECO_SLEW_MARGIN  := 10
ECO_SETUP_MARGIN := 0.0
ECO_HOLD_MARGIN  := 0.0

# Delay cell for hold, added one at a time ahead of a failing endpoint
ECO_HOLD_CELL    := sg13g2_dlygate4sd1_1

# ==============================================================================
# Levels
# ==============================================================================
ECO_SOURCE_mrc_channel := $(BACKEND_RESULTS)
ECO_SOURCE_mrc_top     := $(TOP_BACKEND_RESULTS)
ECO_BUILD_mrc_channel  := $(BACKEND)
ECO_BUILD_mrc_top      := $(BUILD)
ECO_FILL_mrc_channel   := $(BACKEND_FILL_CELLS)
ECO_FILL_mrc_top       := $(TOP_FILL_CELLS)

ECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(MRC_ROOT)/flow/$(1)/config.mk WORK_HOME=$(ECO)/$(1) FLOW_VARIANT=eco \
  NUM_CORES=$(ECO_CORES) MRC_BUILD=$(ECO_BUILD_$(1)) SKIP_REPORT_METRICS=1 \
  FILL_CELLS="$(ECO_FILL_$(1))"

ECO_SETTINGS = CORNERS="slow typ fast" \
  MRC_ECO_SOURCE=$(ECO_SOURCE_$(1))/6_final.odb \
  MRC_ECO_SOURCE_SDC=$(ECO_SOURCE_$(1))/6_final.sdc \
  MRC_ECO_SOURCE_SPEF=$(ECO_SOURCE_$(1))/6_final.spef \
  MRC_ECO_PARASITICS=$(call ECO_PARASITICS,$(1)) \
  MRC_ECO_SDC=$(MRC_ROOT)/flow/constraints/$(1)_func.sdc \
  MRC_ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
  MRC_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
  MRC_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
  MRC_ECO_HOLD_CELL=$(ECO_HOLD_CELL)

# ==============================================================================
# Inputs
# ==============================================================================
# Checksums of the routed database and of the sign-off parasitics, rewritten
# only when they change, so the key below stays cheap to compute. The stage
# names no back-end target, since the parasitics come from the level's
# sign-off run, which make signoff runs between the two.
$(ECO_STAMPS)/%.inputs: FORCE
	@mkdir -p $(ECO_STAMPS)
	@md5sum $(ECO_SOURCE_$*)/6_final.odb $(ECO_SOURCE_$*)/6_final.sdc $(ECO_SOURCE_$*)/6_final.spef \
	  $(foreach corner,$(ECO_CORNERS),$(call ECO_PARASITICS,$*)/$(corner).spef) \
	  | sed 's| .*/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco.mk: inputs of $* changed"; fi

$(ECO_STAMPS)/%.key: $(ECO_STAMPS)/%.inputs FORCE
	@$(KEY) $@ $< $(ECO_COMMON) flow/$*/config.mk flow/constraints/$*_func.sdc \
	  slew_margin=$(ECO_SLEW_MARGIN) setup_margin=$(ECO_SETUP_MARGIN) hold_margin=$(ECO_HOLD_MARGIN) \
	  hold_cell=$(ECO_HOLD_CELL) "fill_cells=$(ECO_FILL_$*)" $(TOOLS)

# ==============================================================================
# Repairs, final report and GDS
# ==============================================================================
$(ECO_STAMPS)/%.eco: $(ECO_STAMPS)/%.key
	rm -f $(call ECO_RESULTS,$*)/6_1_fill.odb $(call ECO_RESULTS,$*)/6_final.*
	$(call ECO_ORFS,$*) $(call ECO_SETTINGS,$*) run RUN_SCRIPT=$(MRC_ROOT)/$(ECO_HOOKS)/eco.tcl \
	  RUN_LOG_NAME_STEM=6_eco
	cp $(call ECO_RESULTS,$*)/6_1_fill.sdc $(call ECO_RESULTS,$*)/6_final.sdc
	$(call ECO_ORFS,$*) do-6_report
	$(call ECO_ORFS,$*) do-gds
	touch $@

# ==============================================================================
# Targets
# ==============================================================================
.PHONY: eco eco-channel eco-top
eco-channel: $(ECO_STAMPS)/mrc_channel.eco
eco-top: $(ECO_STAMPS)/mrc_top.eco
eco: eco-channel eco-top
