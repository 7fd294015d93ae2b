# ==============================================================================
# views.mk : hand-off views of the partition and the whole block
# ==============================================================================
# Included by the Makefile after flow/eco.mk. Each level's views are written
# from its closing stage's database and the extraction of its sign-off run,
# into build/views/LEVEL, with a Liberty view for each mode and corner. The
# databases and the extraction can be named on the command line, for example
#   make views VIEWS_STAGES= VIEWS_CHANNEL_DB=.../6_final VIEWS_TOP_DB=.../6_final
# where a database is named by its path without the extension.

VIEWS              ?= $(MRC_ROOT)/build/views
VIEWS_COMMITTED    := $(MRC_ROOT)/views
VIEWS_CHANNEL_DB   ?= $(ECO_CHANNEL_RESULTS)/6_final
VIEWS_TOP_DB       ?= $(call ECO_RESULTS,mrc_top)/6_final
VIEWS_EXTRACTION   ?= $(VIEWS)/extraction
VIEWS_CHANNEL_SPEF ?= $(VIEWS_EXTRACTION)/mrc_channel/parasitics
VIEWS_TOP_SPEF     ?= $(VIEWS_EXTRACTION)/mrc_top/parasitics
# Each level's views wait for its own closing stage; VIEWS_STAGES= drops that
VIEWS_STAGES       ?= closing
VIEWS_STAGE_mrc_channel = $(if $(VIEWS_STAGES),$(ECO_CHANNEL))
VIEWS_STAGE_mrc_top     = $(if $(VIEWS_STAGES),$(ECO_TOP))
VIEWS_HOOKS        := flow/views

# Two threads a session, one mode and corner a session
VIEWS_OPENROAD     := nice openroad -threads 2 -no_init -exit

VIEWS_LEVELS       := mrc_channel mrc_top
VIEWS_MODES        := func shift
VIEWS_CORNERS      := slow typ fast
VIEWS_DB_mrc_channel   = $(VIEWS_CHANNEL_DB)
VIEWS_DB_mrc_top       = $(VIEWS_TOP_DB)
VIEWS_SPEF_mrc_channel = $(VIEWS_CHANNEL_SPEF)
VIEWS_SPEF_mrc_top     = $(VIEWS_TOP_SPEF)

# Liberty view of a level, mode and corner: LEVEL_CORNER in functional mode,
# LEVEL_MODE_CORNER in any other, so that LEVEL_*.lib takes every mode
VIEWS_SUFFIX_func  :=
VIEWS_SUFFIX_shift := _shift
VIEWS_NAME          = $(1)$(VIEWS_SUFFIX_$(2))_$(3)

# ==============================================================================
# Libraries of each corner and mode
# ==============================================================================
# Sign-off's corner names, those of the memories' views (whose fast corner is
# characterized at -55 C), and the macros of each level: $(1) corner, $(2)
# mode. The top is modelled with the partition's own hand-off view of the same
# corner and mode.
VIEWS_CELL_slow := slow_1p08V_125C
VIEWS_CELL_typ  := typ_1p20V_25C
VIEWS_CELL_fast := fast_1p32V_m40C
VIEWS_SRAM_slow := slow_1p08V_125C
VIEWS_SRAM_typ  := typ_1p20V_25C
VIEWS_SRAM_fast := fast_1p32V_m55C

VIEWS_SRAM_LIB  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
VIEWS_CELLS      = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(VIEWS_CELL_$(1)).lib
VIEWS_LIBS_mrc_channel = $(call VIEWS_CELLS,$(1)) \
  $(VIEWS_SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist_$(VIEWS_SRAM_$(1)).lib
VIEWS_LIBS_mrc_top = $(call VIEWS_CELLS,$(1)) \
  $(VIEWS_SRAM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_$(VIEWS_SRAM_$(1)).lib \
  $(VIEWS)/mrc_channel/$(call VIEWS_NAME,mrc_channel,$(2),$(1)).lib

# ==============================================================================
# Views of one level: $(1) is mrc_channel or mrc_top
# ==============================================================================
# The constraints that the timing views are written from. The hand-off folder
# holds the standalone SDC of each mode instead (flow/handoff.mk).
VIEWS_SDC_FILES = flow/constraints/$(1)_func.sdc flow/constraints/$(1)_shift.sdc \
                  flow/constraints/mrc_common.tcl flow/constraints/mrc_blocks.tcl flow/common/setup.tcl

VIEWS_STAMPS = $(VIEWS)/stamps

# ------------------------------------------------------------------------------
# Views of one level: $(1) is mrc_channel or mrc_top
# ------------------------------------------------------------------------------
# The level's views are rebuilt when the content of its inputs changes: the
# checksums of the database, its GDS and netlist, and of each corner's
# extraction without its date line, then the scripts, constraints, limits and
# libraries. The whole set of the level is written in one step, the Liberty of
# each mode and corner in a session of its own.
define VIEWS_LEVEL

$(VIEWS_STAMPS)/$(1).extraction.key: FORCE | $$(VIEWS_STAGE_$(1))
	@mkdir -p $(VIEWS_STAMPS)
	@$$(KEY) $$@ $(VIEWS_DB_$(1)).odb signoff/$(1).toml signoff/$(1).limits.toml $(SIGNOFF_TOOL)

$(VIEWS_STAMPS)/$(1).extraction: $(VIEWS_STAMPS)/$(1).extraction.key
	$$(call VIEWS_EXTRACT,$(1))
	touch $$@

$(VIEWS_STAMPS)/$(1).inputs: $(VIEWS_STAMPS)/$(1).extraction FORCE | $$(VIEWS_STAGE_$(1))
	@mkdir -p $(VIEWS_STAMPS)
	@for file in $(VIEWS_DB_$(1)).odb $(VIEWS_DB_$(1)).gds $(VIEWS_DB_$(1)).v; do \
	  test -f $$$$file || { echo "views.mk: $$$$file is missing" >&2; exit 1; }; \
	  echo "$$$$(md5sum < $$$$file | cut -d' ' -f1) $$$$(basename $$$$file)"; \
	done > $$@.$(MRC_MAKE_PID).new
	@for corner in $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CELL_$(corner))); do \
	  file=$(VIEWS_SPEF_$(1))/$$$$corner.spef; \
	  test -f $$$$file || { echo "views.mk: $$$$file is missing; the level's sign-off run extracts it" >&2; exit 1; }; \
	  echo "$$$$(grep -v '^\*DATE' $$$$file | md5sum | cut -d' ' -f1) $$$$corner.spef"; \
	done >> $$@.$(MRC_MAKE_PID).new
	@if cmp -s $$@.$(MRC_MAKE_PID).new $$@; then rm $$@.$(MRC_MAKE_PID).new; else mv $$@.$(MRC_MAKE_PID).new $$@; echo "views.mk: inputs of $(1) changed"; fi

$(VIEWS_STAMPS)/$(1).key: $(VIEWS_STAMPS)/$(1).inputs $(VIEWS_UPSTREAM_$(1)) FORCE
	@$$(KEY) $$@ $$< $(VIEWS_HOOKS)/abstract.tcl $(VIEWS_HOOKS)/netlists.tcl $(VIEWS_HOOKS)/timing.tcl \
	  $(VIEWS_HOOKS)/port_slews.tcl \
	  scripts/liberty_sort.py \
	  scripts/liberty_checks.py flow/common/timing_model.tcl \
	  flow/common/antenna_lef.tcl $(VIEWS_UPSTREAM_FILES_$(1)) \
	  $(call VIEWS_SDC_FILES,$(1)) signoff/$(1).limits.toml \
	  $(sort $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),$(call VIEWS_LIBS_$(1),$(corner),$(mode))))) \
	  $(TOOLS)

$(VIEWS_STAMPS)/$(1): $(VIEWS_STAMPS)/$(1).key
	rm -rf $(VIEWS)/$(1)
	mkdir -p $(VIEWS)/$(1)
	cp $(VIEWS_DB_$(1)).gds $(VIEWS)/$(1)/$(1).gds
	cp signoff/$(1).limits.toml $(VIEWS)/$(1)/
	VIEWS_DESIGN=$(1) VIEWS_ODB=$(VIEWS_DB_$(1)).odb VIEWS_NETLIST=$(VIEWS)/$(1)/$(1).v \
	  VIEWS_POWER_NETLIST=$(VIEWS)/$(1)/$(1)_power.v VIEWS_INSTANCES=$(VIEWS)/$(1)/$(1)_instances.tsv \
	  $(VIEWS_OPENROAD) $(VIEWS_HOOKS)/netlists.tcl > $(VIEWS)/$(1)/$(1)_netlists.log 2>&1 \
	  || { tail -20 $(VIEWS)/$(1)/$(1)_netlists.log; exit 1; }
	VIEWS_DESIGN=$(1) VIEWS_ODB=$(VIEWS_DB_$(1)).odb VIEWS_LEF=$(VIEWS)/$(1)/$(1).lef \
	  VIEWS_PINS=$(VIEWS)/$(1)/$(1)_pins.csv \
	  $(VIEWS_OPENROAD) $(VIEWS_HOOKS)/abstract.tcl > $(VIEWS)/$(1)/$(1)_abstract.log 2>&1 \
	  || { tail -20 $(VIEWS)/$(1)/$(1)_abstract.log; exit 1; }
	$(foreach corner,$(VIEWS_CORNERS),$(call VIEWS_CORNER,$(1),$(corner)))
	touch $$@

endef

# One corner of one level, as commands of the level's step: $(1) level, $(2)
# corner. The modes share the corner's extraction.
define VIEWS_CORNER
cp $(VIEWS_SPEF_$(1))/$(VIEWS_CELL_$(2)).spef $(VIEWS)/$(1)/$(1)_$(2).spef
	VIEWS_CORNER=$(2) VIEWS_ODB=$(VIEWS_DB_$(1)).odb VIEWS_SPEF=$(VIEWS)/$(1)/$(1)_$(2).spef \
	  VIEWS_SDC=flow/constraints/$(1)_func.sdc VIEWS_LIBS="$(call VIEWS_LIBS_$(1),$(2),func)" \
	  VIEWS_SLEWS=$(VIEWS)/$(1)/$(1)_$(2).slews \
	  $(VIEWS_OPENROAD) $(VIEWS_HOOKS)/port_slews.tcl > $(VIEWS)/$(1)/$(1)_$(2)_slews.log 2>&1 \
	  || { tail -20 $(VIEWS)/$(1)/$(1)_$(2)_slews.log; exit 1; }
	$(foreach mode,$(VIEWS_MODES),$(call VIEWS_SESSION,$(1),$(mode),$(2),$(VIEWS)/$(1)/$(call VIEWS_NAME,$(1),$(mode),$(2))))
endef

# One mode and corner of one level: $(1) level, $(2) mode, $(3) corner, $(4)
# path of the view without its extension
define VIEWS_SESSION
VIEWS_DESIGN=$(1) VIEWS_MODE=$(2) VIEWS_CORNER=$(3) VIEWS_ODB=$(VIEWS_DB_$(1)).odb \
	  VIEWS_SPEF=$(VIEWS)/$(1)/$(1)_$(3).spef VIEWS_SDC=flow/constraints/$(1)_$(2).sdc \
	  VIEWS_LIBS="$(call VIEWS_LIBS_$(1),$(3),$(2))" \
	  VIEWS_LIB=$(4).lib VIEWS_REPORT=$(4).rpt VIEWS_SLEWS=$(VIEWS)/$(1)/$(1)_$(3).slews \
	  $(VIEWS_OPENROAD) $(VIEWS_HOOKS)/timing.tcl > $(4).log 2>&1 \
	  || { tail -20 $(4).log; exit 1; }
	
endef

# The top is modelled with the partition's views of the same run, and its
# abstract takes the antenna figures of the partition's pins from its LEF
VIEWS_UPSTREAM_mrc_channel       :=
VIEWS_UPSTREAM_mrc_top           := $(VIEWS_STAMPS)/mrc_channel
VIEWS_UPSTREAM_FILES_mrc_channel :=
VIEWS_UPSTREAM_FILES_mrc_top     := $(VIEWS)/mrc_channel/mrc_channel.lef

$(foreach level,$(VIEWS_LEVELS),$(eval $(call VIEWS_LEVEL,$(level))))

# ==============================================================================
# Extraction ahead of the whole sign-off runs
# ==============================================================================
# A parasitics-only run of the sign-off tool on the level's final database
# gives the views their parasitics, in a folder of its own, so that the views
# exist before the whole run that compares them with the committed ones
# ([[rebuilt]]). The whole run extracts the same database again. The run is
# repeated when the database or the level's configuration changes (the rule
# in the views of one level).
VIEWS_EXTRACT = signoff run signoff/$(1).toml --only parasitics \
  -D results=$(patsubst %/,%,$(dir $(VIEWS_DB_$(1)))) \
  --out $(patsubst %/parasitics,%,$(VIEWS_SPEF_$(1))) -j 2

.PHONY: views-extraction views-extraction-channel views-extraction-top
views-extraction-channel: $(VIEWS_STAMPS)/mrc_channel.extraction
views-extraction-top: $(VIEWS_STAMPS)/mrc_top.extraction

views-extraction: views-extraction-channel views-extraction-top

# ==============================================================================
# Targets
# ==============================================================================
# The top's folder also holds the netlists and the extraction of the partition
# that it instantiates, so it stands alone. views-update copies the built LEF
# and Liberty views into the committed folder.
.PHONY: views views-channel views-top check-views views-update
views-channel: $(VIEWS_STAMPS)/mrc_channel

views-top: $(VIEWS_STAMPS)/mrc_top
	cp $(VIEWS)/mrc_channel/mrc_channel.v $(VIEWS)/mrc_channel/mrc_channel_power.v $(VIEWS)/mrc_top/
	for corner in $(VIEWS_CORNERS); do \
	  cp $(VIEWS)/mrc_channel/mrc_channel_$$corner.spef $(VIEWS)/mrc_top/; \
	done

views: views-channel views-top

# The set of views and their ports, then each timing view against its level's
# netlist (flow/handoff.mk), the second whatever the first gives
check-views:
	status=0; \
	python3 scripts/check_views.py --views $(VIEWS) --committed $(VIEWS_COMMITTED) || status=1; \
	$(MAKE) --no-print-directory check-view-timing || status=1; \
	exit $$status

views-update: views
	mkdir -p $(addprefix $(VIEWS_COMMITTED)/,$(VIEWS_LEVELS))
	for level in $(VIEWS_LEVELS); do \
	  cp $(VIEWS)/$$level/$$level.lef $(VIEWS)/$$level/$${level}_*.lib $(VIEWS_COMMITTED)/$$level/; \
	done
