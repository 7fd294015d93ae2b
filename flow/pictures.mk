# ==============================================================================
# pictures.mk : clock trunk and worst path pictures of both levels
# ==============================================================================
# Included by the Makefile. Each level is drawn from its routed database,
# timed at the slow corner alone on the sign-off parasitics.

PICTURES           := $(MRC_ROOT)/build/pictures
PICTURES_CORES     ?= 2
PICTURES_TIMEOUT   ?= 1800
PICTURES_LIMIT     := 300000

# ==============================================================================
# Inputs
# ==============================================================================

PICTURES_STDCELL_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PICTURES_SRAM_LIB     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(1)_slow_1p08V_125C.lib

# Routed channel partition
PICTURES_CHANNEL_ODB  ?= $(ECO_CHANNEL_RESULTS)/6_final.odb
PICTURES_CHANNEL_SPEF ?= $(MRC_ROOT)/build/signoff/mrc_channel/parasitics/slow_1p08V_125C.spef
PICTURES_CHANNEL_SDC  := $(MRC_ROOT)/flow/constraints/mrc_channel_func.sdc
PICTURES_CHANNEL_LIBS := $(PICTURES_STDCELL_LIB) $(call PICTURES_SRAM_LIB,RM_IHPSG13_1P_512x32_c2_bm_bist)

# Routed top level, with the partition's slow view
PICTURES_TOP_ODB      ?= $(call ECO_RESULTS,mrc_top)/6_final.odb
PICTURES_TOP_SPEF     ?= $(MRC_ROOT)/build/signoff/mrc_top/parasitics/slow_1p08V_125C.spef
PICTURES_TOP_SDC      := $(MRC_ROOT)/flow/constraints/mrc_top_func.sdc
PICTURES_TOP_LIBS     := $(PICTURES_STDCELL_LIB) $(call PICTURES_SRAM_LIB,RM_IHPSG13_1P_512x64_c2_bm_bist) \
                         $(MRC_ROOT)/build/views/mrc_channel/mrc_channel_slow.lib

# ==============================================================================
# Drawing
# ==============================================================================
# pictures.tcl saves a placement layer and an overlay layer of each view at
# twice the final width. The placement layer is dimmed, the overlay is
# thickened by one pixel and laid over it, and the result is halved and
# reduced to 32 colours to stay under the size limit. The path picture holds
# the whole die and a close view of the path, side by side for the tall
# partition and stacked for the wide top.
PICTURES_JOIN = \( $(1)_placement.png -evaluate multiply 0.6 \) \
  \( $(1)_overlay.png -morphology Dilate Disk:1 \) -compose lighten -composite -filter box -resize 50%

# The exit status of an openroad -gui session is 0 even after an error, so a
# run passes only when its log ends with the script's last line.

# $(1) design, $(2) database, $(3) SPEF, $(4) SDC, $(5) libraries, $(6) append option
PICTURES_RUN = mkdir -p $(PICTURES)/layers; \
  rm -f $(PICTURES)/$(1)_clock.png $(PICTURES)/$(1)_path.png; \
  status=0; \
  MRC_PICTURE_ODB=$(2) MRC_PICTURE_SPEF=$(3) MRC_PICTURE_SDC=$(4) MRC_PICTURE_LIBS="$(5)" \
  MRC_PICTURE_STEM=$(PICTURES)/layers/$(1) QT_QPA_PLATFORM=offscreen \
    timeout $(PICTURES_TIMEOUT) nice openroad -no_init -no_splash -gui -threads $(PICTURES_CORES) \
    $(MRC_ROOT)/flow/common/pictures.tcl > $(PICTURES)/$(1).log 2>&1 || status=$$?; \
  grep '^pictures.tcl: ' $(PICTURES)/$(1).log || true; \
  if [ $$status -ne 0 ] || ! tail -n 1 $(PICTURES)/$(1).log | grep -q '^pictures.tcl: pictures of '; then \
    echo "FAIL pictures of $(1): openroad exit $$status, see $(PICTURES)/$(1).log"; \
    exit 1; \
  fi; \
  cd $(PICTURES)/layers; \
  magick $(call PICTURES_JOIN,$(1)_clock) +dither -colors 32 PNG8:$(PICTURES)/$(1)_clock.png; \
  magick \( $(call PICTURES_JOIN,$(1)_path) \) \( $(call PICTURES_JOIN,$(1)_close) \) \
    $(6) +dither -colors 32 PNG8:$(PICTURES)/$(1)_path.png; \
  for picture in $(PICTURES)/$(1)_clock.png $(PICTURES)/$(1)_path.png; do \
    size=$$(stat -c %s $$picture); \
    echo "$$picture: $$(magick identify -format '%wx%h' $$picture) pixels, $$size bytes"; \
    if [ $$size -ge $(PICTURES_LIMIT) ]; then \
      echo "FAIL $$picture is over $(PICTURES_LIMIT) bytes"; \
      rm -f $$picture; \
      exit 1; \
    fi; \
  done

# ==============================================================================
# Targets
# ==============================================================================

.PHONY: pictures-channel pictures-top
pictures-channel:
	@$(call PICTURES_RUN,mrc_channel,$(PICTURES_CHANNEL_ODB),$(PICTURES_CHANNEL_SPEF),$(PICTURES_CHANNEL_SDC),$(PICTURES_CHANNEL_LIBS),+append)

pictures-top:
	@$(call PICTURES_RUN,mrc_top,$(PICTURES_TOP_ODB),$(PICTURES_TOP_SPEF),$(PICTURES_TOP_SDC),$(PICTURES_TOP_LIBS),-append)
