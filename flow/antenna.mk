# ==============================================================================
# antenna.mk : strict antenna check of both levels' GDS
# ==============================================================================
# Included by the Makefile after flow/views.mk. The kit's antenna deck lets a
# driver or diode that only a higher metal joins protect the gate on the
# layers below. The stricter copy of the closing notes (section ihp-sg13g2)
# counts it only from the layer that joins it, and is written at run time into
# build/antenna. Each level's check reads its closing stage's GDS and database
# in place, as checks.mk does, and fails when the deck does not run, its report
# can't be read, or a ratio exceeds the kit's limit. The deck reruns only when
# the GDS, the deck or KLayout changes; the report is made on every call.

ANTENNA           := $(MRC_ROOT)/build/antenna
ANTENNA_KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK      := $(ANTENNA)/strict.drc
ANTENNA_TIMEOUT   ?= 5400
ANTENNA_TOOL      := klayout=$(shell klayout -v 2>/dev/null | tr -c 'A-Za-z0-9.+\n' '_')

# The deck sets its threads for tiled runs only, and its deep run kept to one
# core with two threads given, so it is given one.
ANTENNA_THREADS   := 1

# A ratio up to 220 against the kit's 200 may stand (closing notes), and is
# reported apart from the worse ones. The check fails above 200.
ANTENNA_TOLERANCE := 220

# The margin report runs a copy of the strict deck with the ratio limits
# without a diode halved, so that it marks every net at half the kit's limit
# or more, and holds them to the kit's limits (report-antenna-margin).
ANTENNA_MARGIN_DECK := $(ANTENNA)/margin.drc
ANTENNA_KIT_METAL   := 200
ANTENNA_KIT_VIA     := 20
ANTENNA_MARGIN_METAL := 100.0
ANTENNA_MARGIN_VIA   := 10.0

ANTENNA_RESULTS_mrc_channel ?= $(ECO_CHANNEL_RESULTS)
ANTENNA_RESULTS_mrc_top     ?= $(call ECO_RESULTS,mrc_top)
ANTENNA_BLOCKS_mrc_channel  :=
ANTENNA_BLOCKS_mrc_top       = --partition mrc_channel=$(ANTENNA_RESULTS_mrc_channel)/6_final.odb

# ==============================================================================
# Strict deck
# ==============================================================================
# Each of the three edits must take exactly once, so a changed kit deck stops
# the check instead of running unedited.
$(ANTENNA_DECK): FORCE
	@mkdir -p $(ANTENNA)
	@sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_KIT_DECKS)'|" $(ANTENNA_KIT_DECKS)/antenna.drc > $@.new
	@for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' \
	    "script_dir = '$(ANTENNA_KIT_DECKS)'"; do \
	  test "$$(grep -cF "$$edit" $@.new)" = 1 || { echo "antenna.mk: the kit's antenna deck no longer takes the edit $$edit" >&2; exit 1; }; \
	done
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "antenna.mk: strict deck written"; fi

# The kit's limits must be the ones of the report's verdict, and each of the
# two edits must take exactly once
$(ANTENNA_MARGIN_DECK): $(ANTENNA_DECK) FORCE
	@for rule in Ant_b:$(ANTENNA_KIT_METAL) Ant_d:$(ANTENNA_KIT_VIA); do \
	  value=$$(python3 -c "import json,sys; print(json.load(open(sys.argv[1]))['drc_rules'][sys.argv[2]])" \
	    $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json $${rule%%:*}) || exit 1; \
	  python3 -c "import sys; sys.exit(float(sys.argv[1]) != float(sys.argv[2]))" $$value $${rule#*:} || \
	    { echo "antenna.mk: the kit gives $${rule%%:*} = $$value, not $${rule#*:}" >&2; exit 1; }; \
	done
	@sed -e "s/^ant_b_ratio = drc_rules\['Ant_b'\].to_f *$$/ant_b_ratio = $(ANTENNA_MARGIN_METAL)/" \
	  -e "s/^ant_d_ratio = drc_rules\['Ant_d'\].to_f *$$/ant_d_ratio = $(ANTENNA_MARGIN_VIA)/" $< > $@.new
	@for edit in "ant_b_ratio = $(ANTENNA_MARGIN_METAL)" "ant_d_ratio = $(ANTENNA_MARGIN_VIA)"; do \
	  test "$$(grep -cxF "$$edit" $@.new)" = 1 || { echo "antenna.mk: the strict deck no longer takes the edit $$edit" >&2; exit 1; }; \
	done
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "antenna.mk: margin deck written"; fi

# ==============================================================================
# Check of one level: $(1) is mrc_channel or mrc_top
# ==============================================================================
define ANTENNA_LEVEL

# Checksum of the GDS, rewritten only when it changes
$(ANTENNA)/$(1)/inputs: FORCE
	@mkdir -p $(ANTENNA)/$(1)
	@test -f $(ANTENNA_RESULTS_$(1))/6_final.gds || { echo "antenna.mk: $(ANTENNA_RESULTS_$(1))/6_final.gds is missing" >&2; exit 1; }
	@md5sum $(ANTENNA_RESULTS_$(1))/6_final.gds | sed 's| .*/| |' > $$@.$(MRC_MAKE_PID).new
	@if cmp -s $$@.$(MRC_MAKE_PID).new $$@; then rm $$@.$(MRC_MAKE_PID).new; else mv $$@.$(MRC_MAKE_PID).new $$@; echo "antenna.mk: GDS of $(1) changed"; fi

$(ANTENNA)/$(1)/deck.key: $(ANTENNA)/$(1)/inputs $(ANTENNA_DECK) FORCE
	@$$(KEY) $$@ $$< $(ANTENNA_DECK) threads=$(ANTENNA_THREADS) $(ANTENNA_TOOL)

$(ANTENNA)/$(1)/margin.key: $(ANTENNA)/$(1)/inputs $(ANTENNA_MARGIN_DECK) FORCE
	@$$(KEY) $$@ $$< $(ANTENNA_MARGIN_DECK) threads=$(ANTENNA_THREADS) $(ANTENNA_TOOL)

# The report is written under another name and kept only from a whole run
$(ANTENNA)/$(1)/antenna.lyrdb: $(ANTENNA)/$(1)/deck.key
	rm -f $$@ $$@.new
	timeout $(ANTENNA_TIMEOUT) klayout -b -r $(ANTENNA_DECK) -rd input=$(ANTENNA_RESULTS_$(1))/6_final.gds \
	  -rd topcell=$(1) -rd report=$$@.new -rd threads=$(ANTENNA_THREADS) -rd log=$(ANTENNA)/$(1)/deck.log \
	  > $(ANTENNA)/$(1)/deck.out 2>&1 || { tail -20 $(ANTENNA)/$(1)/deck.out; exit 1; }
	@! grep -i -E '^ERROR|error:' $(ANTENNA)/$(1)/deck.out
	test -s $$@.new
	mv $$@.new $$@

$(ANTENNA)/$(1)/margin/antenna.lyrdb: $(ANTENNA)/$(1)/margin.key
	mkdir -p $(ANTENNA)/$(1)/margin
	rm -f $$@ $$@.new
	timeout $(ANTENNA_TIMEOUT) klayout -b -r $(ANTENNA_MARGIN_DECK) -rd input=$(ANTENNA_RESULTS_$(1))/6_final.gds \
	  -rd topcell=$(1) -rd report=$$@.new -rd threads=$(ANTENNA_THREADS) -rd log=$(ANTENNA)/$(1)/margin/deck.log \
	  > $(ANTENNA)/$(1)/margin/deck.out 2>&1 || { tail -20 $(ANTENNA)/$(1)/margin/deck.out; exit 1; }
	@! grep -i -E '^ERROR|error:' $(ANTENNA)/$(1)/margin/deck.out
	test -s $$@.new
	mv $$@.new $$@

.PHONY: report-antenna-margin-$(1)
report-antenna-margin-$(1): $(ANTENNA)/$(1)/margin/antenna.lyrdb
	openroad -python -exit scripts/antenna_report.py --level $(1) --lyrdb $$< \
	  --gds $(ANTENNA_RESULTS_$(1))/6_final.gds --odb $(ANTENNA_RESULTS_$(1))/6_final.odb \
	  $(ANTENNA_BLOCKS_$(1)) --tolerance $(ANTENNA_TOLERANCE) \
	  --kit-metal $(ANTENNA_KIT_METAL) --kit-via $(ANTENNA_KIT_VIA) --out $(ANTENNA)/$(1)/margin

.PHONY: check-antenna-$(1)
check-antenna-$(1): $(ANTENNA)/$(1)/antenna.lyrdb
	openroad -python -exit scripts/antenna_report.py --level $(1) --lyrdb $$< \
	  --gds $(ANTENNA_RESULTS_$(1))/6_final.gds --odb $(ANTENNA_RESULTS_$(1))/6_final.odb \
	  $(ANTENNA_BLOCKS_$(1)) --tolerance $(ANTENNA_TOLERANCE) --out $(ANTENNA)/$(1)

endef

$(foreach level,mrc_channel mrc_top,$(eval $(call ANTENNA_LEVEL,$(level))))

# ==============================================================================
# Targets
# ==============================================================================
# Both levels, the second whatever the first gives
.PHONY: check-antenna check-antenna-channel check-antenna-top
check-antenna-channel: check-antenna-mrc_channel
check-antenna-top: check-antenna-mrc_top

check-antenna:
	status=0; \
	$(MAKE) --no-print-directory check-antenna-mrc_channel || status=1; \
	$(MAKE) --no-print-directory check-antenna-mrc_top || status=1; \
	exit $$status

# The worst ratios below the kit's limits, by net kind, at both levels: not
# part of make signoff, and about 25 minutes at one thread
.PHONY: report-antenna-margin
report-antenna-margin:
	status=0; \
	$(MAKE) --no-print-directory report-antenna-margin-mrc_channel || status=1; \
	$(MAKE) --no-print-directory report-antenna-margin-mrc_top || status=1; \
	exit $$status
