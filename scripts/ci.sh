#!/usr/bin/env bash
# ==============================================================================
# ci.sh : continuous integration steps and their tally
# ==============================================================================
# Run by 'make ci' from the project's root. Each step writes build/ci/STEP.log
# and prints PASS or FAIL. A step that cannot run fails. Eight threads in all:
# the top's mutants take four, as they are the longest step, the partition's
# two and the flow two. The early sign-off runs take one each once the flow
# is done.

set -u
cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
started=$(date +%s)

# One step: name, then the command
step() {
  local name=$1
  shift
  local begin=$(date +%s)
  if "$@" >"$out/$name.log" 2>&1; then
    echo "PASS $name ($(( $(date +%s) - begin )) s)" | tee "$out/$name.result"
  else
    echo "FAIL $name ($(( $(date +%s) - begin )) s), see $out/$name.log" | tee "$out/$name.result"
  fi
}

# A sign-off run passes on exit 0 with a verdict line that is not a failure
signoff_step() {
  local log=$1
  shift
  signoff run "$@" >"$log" 2>&1
  local status=$?
  tail -n 1 "$log"
  [ $status -eq 0 ] && tail -n 1 "$log" | grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)'
}

# ------------------------------------------------------------------------------
# Functional checks of both levels, beside the flow
# ------------------------------------------------------------------------------
step signoff_mrc_top signoff_step "$out/signoff_mrc_top.run.log" signoff/mrc_top.toml \
  --only lock,design,bench,coverage,mutants --out "$out/signoff_mrc_top" -j 5 &
step signoff_mrc_channel signoff_step "$out/signoff_mrc_channel.run.log" signoff/mrc_channel.toml \
  --only lock,design,bench,coverage,mutants --out "$out/signoff_mrc_channel" -j 6 &

# ------------------------------------------------------------------------------
# Flow through global placement of the channel, with its checks
# ------------------------------------------------------------------------------
step flow make --no-print-directory ci-flow NUM_CORES=2
step check_placed_channel make --no-print-directory ci-check-placed NUM_CORES=2
step check_floorplan_channel make --no-print-directory ci-check-floorplan NUM_CORES=2
# The check of metal space beside wide lines against its layout of known cases
step test_check_wide_space make --no-print-directory test-check-wide-space

# ------------------------------------------------------------------------------
# Early sign-off of every level
# ------------------------------------------------------------------------------
step early_mrc_channel signoff_step "$out/early_mrc_channel.run.log" signoff/mrc_channel.toml \
  --early build/flow/mrc_channel/results/ihp-sg13g2/mrc_channel/base/3_3_place_gp.odb \
  --out "$out/early_mrc_channel" -j 1 &
step early_mrc_top signoff_step "$out/early_mrc_top.run.log" signoff/mrc_top.toml \
  --early build/flow/mrc_top/results/ihp-sg13g2/mrc_top/base/1_2_yosys.v \
  --out "$out/early_mrc_top" -j 1 &
wait

# ------------------------------------------------------------------------------
# Tally
# ------------------------------------------------------------------------------
steps="signoff_mrc_channel signoff_mrc_top flow check_placed_channel check_floorplan_channel
       test_check_wide_space early_mrc_channel early_mrc_top"
for name in $steps; do
  if grep -q '^PASS' "$out/$name.result" 2>/dev/null; then
    passed=$((passed + 1))
  else
    [ -f "$out/$name.result" ] || echo "FAIL $name (no result)"
    failed=$((failed + 1))
  fi
done
echo "ci: $(( $(date +%s) - started )) s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
