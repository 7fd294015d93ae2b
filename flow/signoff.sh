#!/usr/bin/env bash
# ==============================================================================
# signoff.sh : every level to GDS, its views, its sign-off run and the checks
# ==============================================================================
# Run by make signoff from the project's root, with MAKE set. Steps that do
# not depend on each other run side by side, within the machine's 15 cores:
#
#   1  both syntheses side by side, then the channel to GDS, its closing
#      stage (6 threads), its extraction and hand-off views, beside the RTL
#      checks (four-state, reset assertion)
#   2  the channel's whole sign-off run (6 jobs), its routed checks and strict
#      antenna check, beside the top to GDS and its closing stage (8 threads),
#      which reads the channel's hand-off views
#   3  the top's extraction and views, and the check of every view; beside
#      them the top's scan shift simulation and strict antenna check, which
#      read only the routed top and the channel's hand-off netlist
#   4  the top's whole sign-off run (10 jobs), after the channel's, since the
#      top's levels check reads that run; beside it the top's routed checks
#      and flat timing, which reads the top's extraction of step 3 (the same
#      parasitics-only run of the sign-off tool on the same database); once
#      the sign-off run is done, the plain sessions of the hand-off folders
#      against their figures
#
# Every step runs whatever an earlier one gave, each writes its log under
# build/logs/signoff, and the script fails at the end if one failed. Each
# step's wall time is printed and kept in build/logs/signoff/steps.txt.
# SIGNOFF_FLAGS (make signoff SIGNOFF_FLAGS=--release) is passed to both
# whole runs.

set -u
cd "$(dirname "$0")/.."
MAKE=${MAKE:-make}
LOGS=build/logs/signoff
mkdir -p "$LOGS"
: > "$LOGS/steps.txt"
failed=()

# step NAME TARGET... : one make call, its log, its wall time and its status
step() {
  local name=$1; shift
  local start=$SECONDS status=0
  echo "signoff.sh: $name started $(date -u '+%H:%M:%S')"
  $MAKE --no-print-directory "$@" > "$LOGS/$name.log" 2>&1 || status=$?
  local line
  line=$(printf '%-26s %6d s  exit %d  (%s)' "$name" $((SECONDS - start)) $status "$*")
  echo "signoff.sh: $line"
  echo "$line" >> "$LOGS/steps.txt"
  return $status
}

# side NAME... : wait for the named background steps and note each failure
declare -A pids=()
run_bg() { local name=$1; shift; ( step "$name" "$@" ) & pids[$name]=$!; }
side() {
  local name
  for name in "$@"; do
    wait "${pids[$name]}" || failed+=("$name")
    unset "pids[$name]"
  done
}
fg() { step "$@" || failed+=("$1"); }

# ------------------------------------------------------------------------------
# 1  Channel to GDS, top synthesis, RTL checks
# ------------------------------------------------------------------------------
run_bg rtl-checks xstate check-reset-assert
fg synthesis -j2 synth-channel synth-top
fg channel-backend backend
fg channel-views views-extraction-channel views-channel

# ------------------------------------------------------------------------------
# 2  Channel sign-off, beside the top to GDS
# ------------------------------------------------------------------------------
run_bg top-backend top-backend eco-top
channel_side() {
  local status=0
  step channel-signoff signoff-channel "SIGNOFF_FLAGS=${SIGNOFF_FLAGS:-}" || status=1
  step channel-checks check-channel check-scan-channel check-trunk-channel check-clock-slew-channel \
    check-wide-space-channel || status=1
  step channel-antenna check-antenna-channel || status=1
  return $status
}
( channel_side ) & pids[channel]=$!
side channel top-backend

# ------------------------------------------------------------------------------
# 3  Top views and the check of every view, beside the scan shift simulation
#    and the strict antenna check of the routed top
# ------------------------------------------------------------------------------
# The scan simulation, the longest check (52 min in release 1.0.2), starts
# here rather than after the views, as it reads neither them nor the
# extraction.
run_bg top-scan check-scan-top
run_bg top-antenna check-antenna-top
fg top-views views-extraction-top views
fg check-views check-views

# ------------------------------------------------------------------------------
# 4  Top sign-off beside its checks and flat timing
# ------------------------------------------------------------------------------
run_bg top-signoff signoff-top "SIGNOFF_FLAGS=${SIGNOFF_FLAGS:-}" SIGNOFF_CORES=10
top_side() {
  local status=0
  step top-checks check-top check-trunk-top check-clock-slew-top check-wide-space-top || status=1
  step flat check-flat \
    "CHECK_FLAT_TOP_NETLIST=$PWD/build/views/extraction/mrc_top/layout/final.v" \
    "CHECK_FLAT_TOP_SPEF=$PWD/build/views/extraction/mrc_top/parasitics/{corner}.spef" || status=1
  return $status
}
( top_side ) & pids[top]=$!
side top-signoff
fg handoff check-handoff
side top top-scan top-antenna rtl-checks

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
echo "signoff.sh: wall time $SECONDS s"
if [ ${#failed[@]} -ne 0 ]; then
  echo "signoff.sh: FAIL in ${failed[*]} (logs in $LOGS)"
  echo "signoff.sh: own checks listed as open in signoff/pending:"
  awk 'NF && $1 !~ /^#/ && $1 !~ /:/ { print "  " $0 }' signoff/pending
  exit 1
fi
echo "signoff.sh: every step passed"
