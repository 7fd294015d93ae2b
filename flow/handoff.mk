# ==============================================================================
# handoff.mk : hand-off SDC of each level and its plain timing checks
# ==============================================================================
# Included by the Makefile after flow/views.mk. Each level's hand-off folder
# build/views/LEVEL gets one SDC for each mode, LEVEL_func.sdc and
# LEVEL_shift.sdc, written from the project's own constraints as sign-off
# reads them on the closing stage's database. check-handoff times each level
# from its hand-off folder alone and compares the figures with sign-off's,
# and check-view-timing compares each level's Liberty view with its netlist,
# port by port. Both read the folders named by HANDOFF_VIEWS as they are.

HANDOFF         := $(MRC_ROOT)/build/handoff
HANDOFF_STAMPS  := $(HANDOFF)/stamps
HANDOFF_HOOKS   := flow/handoff
HANDOFF_LEVELS  := mrc_channel mrc_top
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := slow typ fast

# Five sessions side by side, one thread each
HANDOFF_JOBS     ?= 5
HANDOFF_OPENROAD := nice openroad -threads 1 -no_init -no_splash -exit
HANDOFF_STA      := nice sta -threads 1 -no_init -no_splash -exit

# Folders under check, where the checks write, and the sign-off runs compared
HANDOFF_VIEWS   ?= $(VIEWS)
HANDOFF_CHECK   ?= $(HANDOFF)
HANDOFF_SIGNOFF ?= $(MRC_ROOT)/build/signoff

# ==============================================================================
# Libraries
# ==============================================================================
# The kit's cells and the level's memories at the corner ($(1)), and at the
# top the partition's view of the mode ($(2)) from the folder $(3). A Liberty
# view is named LEVEL_CORNER in functional mode and LEVEL_MODE_CORNER in any
# other.
HANDOFF_SUFFIX_func  :=
HANDOFF_SUFFIX_shift := _shift
HANDOFF_VIEW          = $(1)$(HANDOFF_SUFFIX_$(2))_$(3)

HANDOFF_LIBS_mrc_channel = $(call VIEWS_CELLS,$(1)) \
  $(VIEWS_SRAM_LIB)/RM_IHPSG13_1P_512x32_c2_bm_bist_$(VIEWS_SRAM_$(1)).lib
HANDOFF_LIBS_mrc_top = $(call VIEWS_CELLS,$(1)) \
  $(VIEWS_SRAM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_$(VIEWS_SRAM_$(1)).lib \
  $(3)/mrc_channel/$(call HANDOFF_VIEW,mrc_channel,$(2),$(1)).lib

# ==============================================================================
# Hand-off SDC of one level: $(1) is mrc_channel or mrc_top
# ==============================================================================
# The sessions rerun when the content of what they read changes: the closing
# stage's database and the hand-off extraction (by checksum, as the views
# folder is written anew each time), the constraints and the procedures they
# source, the libraries and the scripts. The SDC files are assembled again
# whenever one is missing, since the views step empties the folder.
HANDOFF_SOURCES = flow/constraints/$(1)_func.sdc flow/constraints/$(1)_shift.sdc \
                  flow/constraints/mrc_common.tcl flow/constraints/mrc_blocks.tcl flow/common/setup.tcl \
                  /opt/signoff/sdc.tcl
HANDOFF_WORK    = $(HANDOFF)/constraints/$(1)

define HANDOFF_LEVEL

$(HANDOFF_STAMPS)/$(1).inputs: $(VIEWS_STAMPS)/$(1) FORCE
	@mkdir -p $(HANDOFF_STAMPS)
	@file=$(VIEWS_DB_$(1)).odb; \
	  test -f $$$$file || { echo "handoff.mk: $$$$file is missing" >&2; exit 1; }; \
	  echo "$$$$(md5sum < $$$$file | cut -d' ' -f1) $$$$(basename $$$$file)" > $$@.$(MRC_MAKE_PID).new
	@for corner in $(HANDOFF_CORNERS); do \
	  file=$(VIEWS)/$(1)/$(1)_$$$$corner.spef; \
	  test -f $$$$file || { echo "handoff.mk: $$$$file is missing" >&2; exit 1; }; \
	  echo "$$$$(grep -v '^\*DATE' $$$$file | md5sum | cut -d' ' -f1) $$$$(basename $$$$file)"; \
	done >> $$@.$(MRC_MAKE_PID).new
	@if cmp -s $$@.$(MRC_MAKE_PID).new $$@; then rm $$@.$(MRC_MAKE_PID).new; else mv $$@.$(MRC_MAKE_PID).new $$@; echo "handoff.mk: inputs of $(1) changed"; fi

$(HANDOFF_STAMPS)/$(1).key: $(HANDOFF_STAMPS)/$(1).inputs FORCE
	@$$(KEY) $$@ $$< $(HANDOFF_HOOKS)/constraints.tcl $(call HANDOFF_SOURCES,$(1)) \
	  $(sort $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_LIBS_$(1),$(corner),$(mode),$(VIEWS))))) \
	  $(TOOLS)

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_SESSION,$(1),$(mode),$(corner))))

$(VIEWS)/$(1)/$(1)_func.sdc $(VIEWS)/$(1)/$(1)_shift.sdc &: scripts/handoff_sdc.py \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_WORK,$(1))/$(1)_$(mode)_$(corner).sdc))
	$(foreach mode,$(HANDOFF_MODES),python3 scripts/handoff_sdc.py --level $(1) --mode $(mode) \
	  --work $(call HANDOFF_WORK,$(1)) --root $(MRC_ROOT) --database $(VIEWS_DB_$(1)).odb \
	  --output $(VIEWS)/$(1)/$(1)_$(mode).sdc && ) true

endef

# One session of the level ($(1)), mode ($(2)) and corner ($(3)). It writes
# the SDC as held and the facts beside it; a failed session leaves neither.
define HANDOFF_SESSION
$(call HANDOFF_WORK,$(1))/$(1)_$(2)_$(3).sdc: $(HANDOFF_STAMPS)/$(1).key
	@mkdir -p $$(@D)
	HANDOFF_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) HANDOFF_OUTPUT=$$(basename $$@) \
	  HANDOFF_LIBS="$(call HANDOFF_LIBS_$(1),$(3),$(2),$(VIEWS))" \
	  HANDOFF_DB=$(VIEWS_DB_$(1)).odb HANDOFF_SPEF=$(VIEWS)/$(1)/$(1)_$(3).spef \
	  $(HANDOFF_OPENROAD) $(HANDOFF_HOOKS)/constraints.tcl > $$(basename $$@).log 2>&1 \
	  || { rm -f $$@ $$(basename $$@).facts; tail -20 $$(basename $$@).log; exit 1; }

endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call HANDOFF_LEVEL,$(level))))

# ==============================================================================
# Plain sessions and view sessions
# ==============================================================================
# One sta session for each level ($(1)), mode ($(2)) and corner ($(3)), with
# the check's folder ($(4)). The plain session reads the level's netlist,
# parasitics and hand-off SDC with the kit's and memories' Liberty, and at the
# top the partition's Liberty view. The view session times one instance of
# the level's view under the same SDC. Each report ends with a line "end".
define HANDOFF_CHECK_SESSIONS
$(4)/plain/$(1)_$(2)_$(3).txt:
	@mkdir -p $$(@D)
	@rm -f $$@
	HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(3) HANDOFF_FOLDER=$(HANDOFF_VIEWS)/$(1) \
	  HANDOFF_SDC=$(HANDOFF_VIEWS)/$(1)/$(1)_$(2).sdc HANDOFF_REPORT=$$@ \
	  HANDOFF_LIBS="$(call HANDOFF_LIBS_$(1),$(3),$(2),$(HANDOFF_VIEWS))" \
	  $(HANDOFF_STA) $(HANDOFF_HOOKS)/plain.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -5 $$(basename $$@).log; exit 1; }

$(4)/view/$(1)_$(2)_$(3).txt:
	@mkdir -p $$(@D)
	@rm -f $$@
	HANDOFF_LEVEL=$(1) HANDOFF_CORNER=$(3) HANDOFF_SDC=$(HANDOFF_VIEWS)/$(1)/$(1)_$(2).sdc \
	  HANDOFF_VIEW=$(HANDOFF_VIEWS)/$(1)/$(call HANDOFF_VIEW,$(1),$(2),$(3)).lib \
	  HANDOFF_WRAPPER=$$(basename $$@).v HANDOFF_REPORT=$$@ \
	  HANDOFF_LIBS="$(call HANDOFF_LIBS_$(1),$(3),$(2),$(HANDOFF_VIEWS))" \
	  $(HANDOFF_STA) $(HANDOFF_HOOKS)/view.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -5 $$(basename $$@).log; exit 1; }

endef

HANDOFF_RUNS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(mode)_$(corner))))

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call HANDOFF_CHECK_SESSIONS,$(level),$(mode),$(corner),$(HANDOFF_CHECK)/timing))\
  $(eval $(call HANDOFF_CHECK_SESSIONS,$(level),$(mode),$(corner),$(HANDOFF_CHECK)/views)))))

# ==============================================================================
# Targets
# ==============================================================================
# Every session of a check runs, side by side, and a check fails at the end
# if a session failed, a report is missing or incomplete, or a figure is off.
# handoff-sdc is part of each level's views step.
.PHONY: handoff-sdc handoff-sdc-channel handoff-sdc-top check-handoff check-view-timing
handoff-sdc-channel: $(VIEWS)/mrc_channel/mrc_channel_func.sdc $(VIEWS)/mrc_channel/mrc_channel_shift.sdc
handoff-sdc-top: $(VIEWS)/mrc_top/mrc_top_func.sdc $(VIEWS)/mrc_top/mrc_top_shift.sdc
handoff-sdc: handoff-sdc-channel handoff-sdc-top

views-channel: handoff-sdc-channel
views-top: handoff-sdc-top

check-handoff:
	rm -rf $(HANDOFF_CHECK)/timing
	status=0; \
	$(MAKE) --no-print-directory -k -j$(HANDOFF_JOBS) \
	  $(addprefix $(HANDOFF_CHECK)/timing/plain/,$(addsuffix .txt,$(HANDOFF_RUNS))) || status=1; \
	python3 scripts/handoff_timing.py --reports $(HANDOFF_CHECK)/timing/plain \
	  --signoff $(HANDOFF_SIGNOFF) --reference $(HANDOFF)/constraints \
	  --explained $(HANDOFF_HOOKS)/differences.tsv \
	  --table $(HANDOFF_CHECK)/timing.tsv --notes $(HANDOFF_CHECK)/timing.rst || status=1; \
	exit $$status

check-view-timing:
	rm -rf $(HANDOFF_CHECK)/views
	status=0; \
	$(MAKE) --no-print-directory -k -j$(HANDOFF_JOBS) \
	  $(addprefix $(HANDOFF_CHECK)/views/plain/,$(addsuffix .txt,$(HANDOFF_RUNS))) \
	  $(addprefix $(HANDOFF_CHECK)/views/view/,$(addsuffix .txt,$(HANDOFF_RUNS))) || status=1; \
	python3 scripts/handoff_views.py --reports $(HANDOFF_CHECK)/views \
	  --table $(HANDOFF_CHECK)/views.tsv --ports $(HANDOFF_CHECK)/views_ports.tsv || status=1; \
	exit $$status
