# ==============================================================================
# eco.mk : closing stage on each level's routed database
# ==============================================================================
# Included by the Makefile after flow/backend.mk and flow/top_backend.mk. For
# each level the stage
#   1. extracts the routed database of the back end as sign-off does, with a
#      parasitics-only run of the level's sign-off file (-D results=...),
#   2. reads those parasitics and repairs what is left (flow/eco/eco.tcl),
#   3. extracts the repaired database as sign-off does and, while a pin is
#      over the slew or capacitance limit, repairs again from the source
#      with the drivers of such pins sized up (flow/eco/slew_drivers.tcl),
#   4. writes its own database, DEF, netlist, SPEF and GDS as the flow's
#      variant eco, in the folder eco of the level's back-end build.
# A level with nothing to fix is written again unchanged. Sign-off, the views
# of the partition and the own checks read the stage's results.

ECO_HOOKS      := flow/eco
ECO_COMMON     := $(ECO_HOOKS)/eco.tcl $(ECO_HOOKS)/figures.tcl $(ECO_HOOKS)/trunk_hold.tcl \
                  $(ECO_HOOKS)/open_nets.tcl $(ECO_HOOKS)/slew_drivers.tcl flow/eco.mk \
                  flow/common/trunk_route.tcl flow/common/setup.tcl \
                  flow/common/report.tcl flow/common/fastroute.tcl flow/common/config.mk \
                  flow/constraints/mrc_common.tcl flow/common/antenna_margin.tcl
ECO_CORNERS    := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
ECO_SOURCES_mrc_channel :=
ECO_SOURCES_mrc_top     := flow/constraints/mrc_blocks.tcl
# Scenes (mode:corner) besides the functional mode at the fast corner whose
# hold misses the closing stage mends, each timed in a session of its own:
# the top's scan shift, whose AXI4-Lite inputs take the clock through the AXI
# clock gate and count from clk's mean arrival, and the top's slow corner,
# since a session with several corners gives the divided clock aclk the
# latency of one of them. Run gate02's top missed hold at the slow corner by
# 0.029 ns at 10 endpoints that no session of the stage had seen.
ECO_HOLD_SCENES_mrc_channel :=
ECO_HOLD_SCENES_mrc_top     := shift:fast func:slow shift:slow
SIGNOFF_TOOL   := signoff=$(shell signoff --version 2>/dev/null | tr -c 'A-Za-z0-9.+\n' '_')

# Eight threads in every step, so that runs repeat exactly
ECO_CORES      := 8

# ==============================================================================
# Repair margins
# ==============================================================================
# repair_design works 10% inside the slew limits, since rerouting a changed
# net moves its extracted load. Setup is repaired to its limit, as the
# sign-off parasitics are read, and so is the partition's hold. The top's
# hold is repaired to 20 ps: sign-off times the top with the partition's
# Liberty views, the flat check with the partitions' netlists, and the two
# put the ports' budgets and the partition's clock pin apart by up to about
# 20 ps (Siracusa-MRC Integration Notes, section 7.4). Repaired to 0 ns, run
# repeat01's top kept 1.7 ps in scan shift mode at the fast corner in
# sign-off and missed by 4 ps in the flat check, at two AXI4-Lite inputs
# (run record Flow 07, section 5).
ECO_SLEW_MARGIN  := 10
ECO_SETUP_MARGIN := 0.0
ECO_HOLD_MARGIN_mrc_channel := 0.0
ECO_HOLD_MARGIN_mrc_top     := 0.02

# Delay cell for hold, added one at a time ahead of a failing endpoint
ECO_HOLD_CELL    := sg13g2_dlygate4sd1_1

# ==============================================================================
# Levels
# ==============================================================================
ECO_WORK_mrc_channel   := $(ECO_CHANNEL_WORK)
ECO_WORK_mrc_top       := $(TOP_BACKEND)/eco
ECO_SOURCE_mrc_channel := $(BACKEND_RESULTS)
ECO_SOURCE_mrc_top     := $(TOP_BACKEND_RESULTS)
ECO_FINAL_mrc_channel  := $(BACKEND_STAMPS)/final
ECO_FINAL_mrc_top      := $(TOP_BACKEND_STAMPS)/final
ECO_BUILD_mrc_channel  := $(BACKEND)
ECO_BUILD_mrc_top      := $(BUILD)
ECO_FILL_mrc_channel   := $(BACKEND_FILL_CELLS)
ECO_FILL_mrc_top       := $(TOP_FILL_CELLS)

ECO_RESULTS     = $(ECO_WORK_$(1))/results/ihp-sg13g2/$(1)/eco
ECO_STAMPS      = $(ECO_WORK_$(1))/stamps
ECO_PARASITICS  = $(ECO_WORK_$(1))/extraction/parasitics

ECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(MRC_ROOT)/flow/$(1)/config.mk WORK_HOME=$(ECO_WORK_$(1)) FLOW_VARIANT=eco \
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
  MRC_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(1)) \
  MRC_ECO_HOLD_CELL=$(ECO_HOLD_CELL) \
  MRC_ECO_HOLD_TARGETS=$(call ECO_STAMPS,$(1))/hold_targets

# ==============================================================================
# Stage of one level: $(1) is mrc_channel or mrc_top
# ==============================================================================
define ECO_LEVEL

# Checksums of the routed database, rewritten only when they change, so the
# keys below stay cheap to compute and follow content, not dates. Each call
# writes a file of its own first, since two makes may read the stage at once.
$(call ECO_STAMPS,$(1))/inputs: $(ECO_FINAL_$(1)) FORCE
	@mkdir -p $(call ECO_STAMPS,$(1))
	@tmp=$$$$(mktemp $$@.XXXXXX); \
	md5sum $(ECO_SOURCE_$(1))/6_final.odb $(ECO_SOURCE_$(1))/6_final.sdc \
	  $(ECO_SOURCE_$(1))/6_final.spef $(ECO_SOURCE_$(1))/6_final.gds | sed 's| .*/| |' > $$$$tmp; \
	if cmp -s $$$$tmp $$@; then rm $$$$tmp; else mv $$$$tmp $$@; echo "eco.mk: inputs of $(1) changed"; fi

# Extraction of the routed database, as sign-off extracts it. The stamp holds
# the checksum of each corner's SPEF without its date line.
$(call ECO_STAMPS,$(1))/extraction.key: $(call ECO_STAMPS,$(1))/inputs FORCE
	@$$(KEY) $$@ $$< signoff/$(1).toml signoff/$(1).limits.toml $(SIGNOFF_TOOL)

$(call ECO_STAMPS,$(1))/extraction: $(call ECO_STAMPS,$(1))/extraction.key
	signoff run signoff/$(1).toml --only parasitics -D results=$(ECO_SOURCE_$(1)) \
	  --out $(ECO_WORK_$(1))/extraction -j $(ECO_CORES)
	for corner in $(ECO_CORNERS); do \
	  echo "$$$$(grep -v '^\*DATE' $(call ECO_PARASITICS,$(1))/$$$$corner.spef | md5sum | cut -d' ' -f1) $$$$corner.spef"; \
	done > $$@.new
	mv $$@.new $$@

# Hold misses of the other modes, which the repairs below mend as well
$(call ECO_STAMPS,$(1))/hold_targets.key: $(call ECO_STAMPS,$(1))/extraction FORCE
	@$$(KEY) $$@ $$< $(ECO_HOOKS)/hold_targets.tcl \
	  $(sort $(foreach scene,$(ECO_HOLD_SCENES_$(1)),flow/constraints/$(1)_$(word 1,$(subst :, ,$(scene))).sdc)) \
	  "scenes=$(ECO_HOLD_SCENES_$(1))" hold_margin=$(ECO_HOLD_MARGIN_$(1)) $(TOOLS)

$(call ECO_STAMPS,$(1))/hold_targets: $(call ECO_STAMPS,$(1))/hold_targets.key
	rm -f $$@.new
	touch $$@.new
	$(foreach scene,$(ECO_HOLD_SCENES_$(1)),$(call ECO_ORFS,$(1)) CORNERS=$(word 2,$(subst :, ,$(scene))) \
	  MRC_ECO_SOURCE=$(ECO_SOURCE_$(1))/6_final.odb MRC_ECO_PARASITICS=$(call ECO_PARASITICS,$(1)) \
	  MRC_ECO_HOLD_CORNER=$(word 2,$(subst :, ,$(scene))) \
	  MRC_ECO_MODE_SDC=$(MRC_ROOT)/flow/constraints/$(1)_$(word 1,$(subst :, ,$(scene))).sdc \
	  MRC_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(1)) \
	  MRC_ECO_HOLD_TARGETS=$$@.$(subst :,_,$(scene)) run RUN_SCRIPT=$(MRC_ROOT)/$(ECO_HOOKS)/hold_targets.tcl \
	  RUN_LOG_NAME_STEM=6_hold_targets_$(subst :,_,$(scene)) && cat $$@.$(subst :,_,$(scene)) >> $$@.new && ) true
	mv $$@.new $$@

# Repairs, final report and GDS
$(call ECO_STAMPS,$(1))/eco.key: $(call ECO_STAMPS,$(1))/extraction $(call ECO_STAMPS,$(1))/hold_targets FORCE
	@$$(KEY) $$@ $$< $(call ECO_STAMPS,$(1))/inputs $(if $(ECO_HOLD_SCENES_$(1)),$(call ECO_STAMPS,$(1))/hold_targets $(ECO_HOOKS)/hold_targets.tcl) $(ECO_COMMON) flow/$(1)/config.mk \
	  flow/constraints/$(1)_func.sdc $(ECO_SOURCES_$(1)) slew_margin=$(ECO_SLEW_MARGIN) setup_margin=$(ECO_SETUP_MARGIN) \
	  hold_margin=$(ECO_HOLD_MARGIN_$(1)) hold_cell=$(ECO_HOLD_CELL) "fill_cells=$(ECO_FILL_$(1))" cores=$(ECO_CORES) $(TOOLS)

# A pass that leaves nets open is run again from the source with those nets
# routed too (flow/eco/open_nets.tcl). A pass that leaves none is extracted as
# sign-off extracts it; if a pin is then over the slew or capacitance limit,
# the pass is run again from the source with the drivers of the pins over the
# limits less the slew margin sized one step up (flow/eco/slew_drivers.tcl).
# At most four passes in all; nets left open fail the stage, pins left over
# a limit are left to sign-off's electrical check.
$(call ECO_STAMPS,$(1))/eco: $(call ECO_STAMPS,$(1))/eco.key
	mkdir -p $(call ECO_RESULTS,$(1))
	rm -f $(call ECO_RESULTS,$(1))/6_1_fill.odb $(call ECO_RESULTS,$(1))/6_final.* \
	  $(call ECO_RESULTS,$(1))/reroute_nets $(call ECO_RESULTS,$(1))/open_nets \
	  $(call ECO_RESULTS,$(1))/slew_drivers $(call ECO_RESULTS,$(1))/slew_found
	rm -rf $(ECO_WORK_$(1))/extraction_pass*
	touch $(call ECO_RESULTS,$(1))/reroute_nets $(call ECO_RESULTS,$(1))/slew_drivers
	for pass in 1 2 3 4; do \
	  stem=6_eco; [ $$$$pass -eq 1 ] || stem=6_eco_pass$$$$pass; \
	  $(call ECO_ORFS,$(1)) $(call ECO_SETTINGS,$(1)) MRC_ECO_REROUTE_NETS=$(call ECO_RESULTS,$(1))/reroute_nets \
	    MRC_ECO_SLEW_DRIVERS=$(call ECO_RESULTS,$(1))/slew_drivers \
	    run RUN_SCRIPT=$(MRC_ROOT)/$(ECO_HOOKS)/eco.tcl RUN_LOG_NAME_STEM=$$$$stem || exit 1; \
	  cp $(call ECO_RESULTS,$(1))/6_1_fill.sdc $(call ECO_RESULTS,$(1))/6_final.sdc; \
	  $(call ECO_ORFS,$(1)) do-6_report || exit 1; \
	  $(call ECO_ORFS,$(1)) CORNERS=slow MRC_ECO_OPEN_NETS=$(call ECO_RESULTS,$(1))/open_nets run \
	    RUN_SCRIPT=$(MRC_ROOT)/$(ECO_HOOKS)/open_nets.tcl RUN_LOG_NAME_STEM=6_open_nets_$$$$pass || exit 1; \
	  if [ -s $(call ECO_RESULTS,$(1))/open_nets ]; then \
	    echo "eco.mk: pass $$$$pass of $(1) left $$$$(wc -l < $(call ECO_RESULTS,$(1))/open_nets) nets open"; \
	    cat $(call ECO_RESULTS,$(1))/open_nets >> $(call ECO_RESULTS,$(1))/reroute_nets; \
	    sort -u -o $(call ECO_RESULTS,$(1))/reroute_nets $(call ECO_RESULTS,$(1))/reroute_nets; \
	    continue; \
	  fi; \
	  signoff run signoff/$(1).toml --only parasitics -D results=$(call ECO_RESULTS,$(1)) \
	    --out $(ECO_WORK_$(1))/extraction_pass$$$$pass -j $(ECO_CORES) || exit 1; \
	  $(call ECO_ORFS,$(1)) CORNERS=slow \
	    MRC_ECO_SLEW_PARASITICS=$(ECO_WORK_$(1))/extraction_pass$$$$pass/parasitics/slow_1p08V_125C.spef \
	    MRC_ECO_SDC=$(MRC_ROOT)/flow/constraints/$(1)_func.sdc MRC_ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) \
	    MRC_ECO_SLEW_FOUND=$(call ECO_RESULTS,$(1))/slew_found run \
	    RUN_SCRIPT=$(MRC_ROOT)/$(ECO_HOOKS)/slew_drivers.tcl RUN_LOG_NAME_STEM=6_slew_drivers_$$$$pass || exit 1; \
	  [ -s $(call ECO_RESULTS,$(1))/slew_found ] || break; \
	  [ $$$$pass -lt 4 ] || break; \
	  echo "eco.mk: pass $$$$pass of $(1) left pins over the slew or capacitance limit;" \
	    "$$$$(wc -l < $(call ECO_RESULTS,$(1))/slew_found) drivers to size"; \
	  cat $(call ECO_RESULTS,$(1))/slew_found >> $(call ECO_RESULTS,$(1))/slew_drivers; \
	done; \
	if [ -s $(call ECO_RESULTS,$(1))/open_nets ]; then \
	  echo "eco.mk: $(1) still has open nets after four passes"; exit 1; \
	fi; \
	if [ -s $(call ECO_RESULTS,$(1))/slew_found ]; then \
	  echo "eco.mk: $(1) still has pins over the slew or capacitance limit after four passes"; \
	fi
	$(call ECO_ORFS,$(1)) do-gds
	touch $$@

endef

$(eval $(call ECO_LEVEL,mrc_channel))
$(eval $(call ECO_LEVEL,mrc_top))

# ==============================================================================
# Targets
# ==============================================================================
ECO_TOP     := $(call ECO_STAMPS,mrc_top)/eco

.PHONY: eco eco-channel eco-top
eco-channel: $(ECO_CHANNEL)
eco-top: $(ECO_TOP)
eco: eco-channel eco-top
