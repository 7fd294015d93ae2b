# ==============================================================================
# checks.mk : scan, flat timing, trunk, clock slew and metal space checks of routed levels
# ==============================================================================
# Included by the Makefile. Each target reads the flow's results in place and
# writes only under build/checks. A check that cannot run fails. Run one
# target at a time to stay within three threads.

CHECKS              := $(MRC_ROOT)/build/checks
CHECK_JOBS          ?= 2
CHECK_SCAN_TIMEOUT  ?= 10800
CHECK_FLAT_TIMEOUT  ?= 3600
CHECK_TRUNK_TIMEOUT ?= 900
CHECK_CLOCK_SLEW_TIMEOUT ?= 1800
CHECK_PENDING       ?= $(MRC_ROOT)/signoff/pending

# ==============================================================================
# Inputs
# ==============================================================================
# {role} and {corner} in a name stand for slow and slow_1p08V_125C, and so on.

# Routed channel partition and its hand-off views, both after the closing
# stage (flow/eco.mk), as signed off
CHECK_CHANNEL_DIR     ?= $(ECO_CHANNEL_RESULTS)
CHECK_CHANNEL_VIEWS   ?= $(MRC_ROOT)/build/views/mrc_channel
CHECK_CHANNEL_ODB     ?= $(CHECK_CHANNEL_DIR)/6_final.odb
CHECK_CHANNEL_NETLIST ?= $(CHECK_CHANNEL_VIEWS)/mrc_channel.v
CHECK_CHANNEL_LIB     ?= $(CHECK_CHANNEL_VIEWS)/mrc_channel_{role}.lib

# Routed top level
CHECK_TOP_DIR         ?= $(call ECO_RESULTS,mrc_top)
CHECK_TOP_ODB         ?= $(CHECK_TOP_DIR)/6_final.odb
CHECK_TOP_NETLIST     ?= $(CHECK_TOP_DIR)/6_final.v

# Placed top level, for the runs ahead of its routing
CHECK_TOP_PLACED      ?= $(MRC_ROOT)/build/flow/mrc_top/results/ihp-sg13g2/mrc_top/base/3_place.odb

# ==============================================================================
# Scan shift simulation
# ==============================================================================

CHECK_SCAN = tclsh $(MRC_ROOT)/scripts/check_scan_shift.tcl -timeout $(CHECK_SCAN_TIMEOUT)
CHECK_SCAN_CHANNEL = $(CHECK_SCAN) -level mrc_channel -netlist $(CHECK_CHANNEL_NETLIST) \
  -pending $(CHECK_PENDING) -out $(CHECKS)/scan/mrc_channel
CHECK_SCAN_TOP = $(CHECK_SCAN) -level mrc_top -netlist $(CHECK_TOP_NETLIST) \
  -partition $(CHECK_CHANNEL_NETLIST) -pending $(CHECK_PENDING) -out $(CHECKS)/scan/mrc_top

.PHONY: check-scan check-scan-channel check-scan-top check-scan-placed
check-scan-channel:
	$(CHECK_SCAN_CHANNEL)

check-scan-top:
	$(CHECK_SCAN_TOP)

# Both levels, the second whatever the first gives
check-scan:
	status=0; \
	$(CHECK_SCAN_CHANNEL) || status=1; \
	$(CHECK_SCAN_TOP) || status=1; \
	exit $$status

check-scan-placed:
	$(CHECK_SCAN) -level mrc_top -netlist $(CHECK_TOP_PLACED) -partition $(CHECK_CHANNEL_NETLIST) \
	  -pending "" -out $(CHECKS)/scan/mrc_top_placed

# ==============================================================================
# Flat timing across the hierarchy
# ==============================================================================
# check-flat times the top with four copies of the channel, each level from
# its own sign-off run: the netlist that the run wrote from the routed layout
# and the parasitics that it extracted at each corner. The channel is also
# timed alone on the same files, so that the hold between its own registers
# can be compared, and its sign-off report adds its slack over all paths.
# check-flat-channel times the channel alone, and check-flat-placed the
# placed top with the channel's timing views, before the top is routed.
# These two read no pending rows, which stand for the routed hierarchy, and
# neither does the scan run on the placed top.

CHECK_FLAT_SIGNOFF         ?= $(MRC_ROOT)/build/signoff
CHECK_FLAT_TOP_NETLIST     ?= $(CHECK_FLAT_SIGNOFF)/mrc_top/layout/final.v
CHECK_FLAT_TOP_SPEF        ?= $(CHECK_FLAT_SIGNOFF)/mrc_top/parasitics/{corner}.spef
CHECK_FLAT_CHANNEL_NETLIST ?= $(CHECK_FLAT_SIGNOFF)/mrc_channel/layout/final.v
CHECK_FLAT_CHANNEL_SPEF    ?= $(CHECK_FLAT_SIGNOFF)/mrc_channel/parasitics/{corner}.spef
CHECK_FLAT_CHANNEL_REPORT  ?= $(CHECK_FLAT_SIGNOFF)/mrc_channel/report.json

CHECK_FLAT = tclsh $(MRC_ROOT)/scripts/check_flat_timing.tcl -jobs $(CHECK_JOBS) -timeout $(CHECK_FLAT_TIMEOUT)
CHECK_FLAT_TOP = $(CHECK_FLAT) -top mrc_top -netlist $(CHECK_FLAT_TOP_NETLIST) -spef "$(CHECK_FLAT_TOP_SPEF)" \
  -partition $(CHECK_FLAT_CHANNEL_NETLIST) -partition_spef "$(CHECK_FLAT_CHANNEL_SPEF)" \
  -partition_report "$(CHECK_FLAT_CHANNEL_REPORT)" -pending $(CHECK_PENDING) -out $(CHECKS)/flat/mrc_top

.PHONY: check-flat check-flat-channel check-flat-placed
check-flat:
	$(CHECK_FLAT_TOP)

check-flat-channel:
	$(CHECK_FLAT) -top mrc_channel -netlist $(CHECK_FLAT_CHANNEL_NETLIST) -spef "$(CHECK_FLAT_CHANNEL_SPEF)" \
	  -pending "" -out $(CHECKS)/flat/mrc_channel

check-flat-placed:
	$(CHECK_FLAT) -top mrc_top -netlist $(CHECK_TOP_PLACED) -partition "$(CHECK_CHANNEL_LIB)" -routed 0 \
	  -pending "" -out $(CHECKS)/flat/mrc_top_placed

# ==============================================================================
# Clock trunk layers and widths
# ==============================================================================
# A session that ends without the script's last line, after a crash or the
# time limit, prints a failure of its own.
CHECK_TRUNK = mkdir -p $(CHECKS)/trunk; \
  status=0; \
  CHECK_ODB=$(2) CHECK_PENDING=$(CHECK_PENDING) timeout $(CHECK_TRUNK_TIMEOUT) \
    openroad -no_init -no_splash -threads 1 -exit $(MRC_ROOT)/scripts/check_trunk.tcl \
    > $(CHECKS)/trunk/$(1).log 2>&1 || status=$$?; \
  grep -E '^(PASS|FAIL|PENDING|NOTE|  offending)' $(CHECKS)/trunk/$(1).log || true; \
  if ! tail -n 1 $(CHECKS)/trunk/$(1).log | grep -q '^check_trunk.tcl: '; then \
    echo "FAIL clock_trunk.run openroad exit $$status, see $(CHECKS)/trunk/$(1).log"; \
    status=1; \
  else \
    tail -n 1 $(CHECKS)/trunk/$(1).log; \
  fi; \
  [ $$status -eq 0 ]

.PHONY: check-trunk check-trunk-channel check-trunk-top
check-trunk-channel:
	@$(call CHECK_TRUNK,mrc_channel,$(CHECK_CHANNEL_ODB))

check-trunk-top:
	@$(call CHECK_TRUNK,mrc_top,$(CHECK_TOP_ODB))

check-trunk:
	@status=0; \
	( $(call CHECK_TRUNK,mrc_channel,$(CHECK_CHANNEL_ODB)) ) || status=1; \
	( $(call CHECK_TRUNK,mrc_top,$(CHECK_TOP_ODB)) ) || status=1; \
	exit $$status

# ==============================================================================
# Clock network transition
# ==============================================================================
# Every clock network pin of a level's closing-stage database against the
# specification's clock transition limit, at the slow corner in both modes,
# on the extraction that the level's views are written from (flow/views.mk).
# The top reads the partition's functional timing view for its clock pins,
# as sign-off does.
CHECK_CLOCK_SLEW_CHANNEL_SPEF ?= $(VIEWS_CHANNEL_SPEF)/slow_1p08V_125C.spef
CHECK_CLOCK_SLEW_TOP_SPEF     ?= $(VIEWS_TOP_SPEF)/slow_1p08V_125C.spef
CHECK_CLOCK_SLEW_PARTITION    ?= $(CHECK_CHANNEL_VIEWS)/mrc_channel_slow.lib

CHECK_CLOCK_SLEW = tclsh $(MRC_ROOT)/scripts/check_clock_slew.tcl -jobs $(CHECK_JOBS) \
  -timeout $(CHECK_CLOCK_SLEW_TIMEOUT) -pending $(CHECK_PENDING)
CHECK_CLOCK_SLEW_CHANNEL = $(CHECK_CLOCK_SLEW) -level mrc_channel -odb $(CHECK_CHANNEL_ODB) \
  -spef $(CHECK_CLOCK_SLEW_CHANNEL_SPEF) -out $(CHECKS)/clock_slew/mrc_channel
CHECK_CLOCK_SLEW_TOP = $(CHECK_CLOCK_SLEW) -level mrc_top -odb $(CHECK_TOP_ODB) \
  -spef $(CHECK_CLOCK_SLEW_TOP_SPEF) -partition_lib $(CHECK_CLOCK_SLEW_PARTITION) \
  -out $(CHECKS)/clock_slew/mrc_top

.PHONY: check-clock-slew check-clock-slew-channel check-clock-slew-top
check-clock-slew-channel:
	$(CHECK_CLOCK_SLEW_CHANNEL)

check-clock-slew-top:
	$(CHECK_CLOCK_SLEW_TOP)

check-clock-slew:
	status=0; \
	$(CHECK_CLOCK_SLEW_CHANNEL) || status=1; \
	$(CHECK_CLOCK_SLEW_TOP) || status=1; \
	exit $$status

# ==============================================================================
# Metal space beside wide lines (rules M1.e, M1.f, Mn.e, Mn.f)
# ==============================================================================
# The kit's deck, which the sign-off run's drc check runs, checks each of
# these rules as the separation between a metal and its wide part, and
# reports no pair whose lines are both wide. scripts/check_wide_space.py
# stands in for that part of the rules, on Metal1 to Metal5 of each level's
# closing-stage GDS as signed off, read flat with its memories and, at the
# top, its partitions. A session that ends without the script's last line
# fails. tests/wide_space/run.sh holds the script to a layout of known cases
# (make test-check-wide-space).
CHECK_WIDE_SPACE_RULES   ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
CHECK_WIDE_SPACE_TIMEOUT ?= 3600
CHECK_WIDE_SPACE = mkdir -p $(CHECKS)/wide_space/$(1); \
  status=0; \
  timeout $(CHECK_WIDE_SPACE_TIMEOUT) klayout -b -r $(MRC_ROOT)/scripts/check_wide_space.py \
    -rd gds=$(2) -rd top=$(1) -rd rules=$(CHECK_WIDE_SPACE_RULES) -rd out=$(CHECKS)/wide_space/$(1) \
    > $(CHECKS)/wide_space/$(1)/check.log 2>&1 || status=$$?; \
  grep -E '^(PASS|FAIL)' $(CHECKS)/wide_space/$(1)/check.log || true; \
  if ! tail -n 1 $(CHECKS)/wide_space/$(1)/check.log | grep -qx 'check_wide_space.py: done'; then \
    echo "FAIL wide_space.run klayout exit $$status, see $(CHECKS)/wide_space/$(1)/check.log"; \
    status=1; \
  fi; \
  [ $$status -eq 0 ]

.PHONY: check-wide-space check-wide-space-channel check-wide-space-top test-check-wide-space
check-wide-space-channel:
	@$(call CHECK_WIDE_SPACE,mrc_channel,$(CHECK_CHANNEL_DIR)/6_final.gds)

check-wide-space-top:
	@$(call CHECK_WIDE_SPACE,mrc_top,$(CHECK_TOP_DIR)/6_final.gds)

check-wide-space:
	@status=0; \
	( $(call CHECK_WIDE_SPACE,mrc_channel,$(CHECK_CHANNEL_DIR)/6_final.gds) ) || status=1; \
	( $(call CHECK_WIDE_SPACE,mrc_top,$(CHECK_TOP_DIR)/6_final.gds) ) || status=1; \
	exit $$status

test-check-wide-space:
	bash tests/wide_space/run.sh

# ==============================================================================
# All on the routed levels
# ==============================================================================

.PHONY: checks-routed
checks-routed:
	@status=0; \
	( $(call CHECK_TRUNK,mrc_channel,$(CHECK_CHANNEL_ODB)) ) || status=1; \
	( $(call CHECK_TRUNK,mrc_top,$(CHECK_TOP_ODB)) ) || status=1; \
	$(CHECK_SCAN_CHANNEL) || status=1; \
	$(CHECK_SCAN_TOP) || status=1; \
	$(CHECK_FLAT_TOP) || status=1; \
	$(CHECK_CLOCK_SLEW_CHANNEL) || status=1; \
	$(CHECK_CLOCK_SLEW_TOP) || status=1; \
	( $(call CHECK_WIDE_SPACE,mrc_channel,$(CHECK_CHANNEL_DIR)/6_final.gds) ) || status=1; \
	( $(call CHECK_WIDE_SPACE,mrc_top,$(CHECK_TOP_DIR)/6_final.gds) ) || status=1; \
	exit $$status
