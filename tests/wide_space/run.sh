#!/usr/bin/env bash
# ==============================================================================
# run.sh : the check of space beside wide lines against its test layout
# ==============================================================================
# Run from the project's root (make test-check-wide-space). Writes the layout
# of tests/wide_space/cases.py under build/tests/wide_space and runs
# scripts/check_wide_space.py on it. Passes when the check exits 1 and
# reports exactly one pair of its case's item in each strip whose case is
# broken, none in the others and no other pair, and when it exits 2, as
# unable to run, on a missing GDS and on a missing cell. Prints PASS or FAIL
# for each of these and a last line.
set -uo pipefail
cd "$(dirname "$0")/../.."
out=build/tests/wide_space
rm -rf "$out"
mkdir -p "$out"
rules=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json
failed=0
check() { klayout -b -r scripts/check_wide_space.py -rd gds="$1" -rd top="$2" -rd rules="$rules" -rd out="$3"; }

if ! klayout -b -r tests/wide_space/cases.py -rd out="$out/cases.gds" > "$out/cases.log" 2>&1; then
  echo "FAIL wide_space_test.layout cases.py did not run, see $out/cases.log"
  echo "run.sh: FAIL"
  exit 1
fi

check "$out/cases.gds" wide_space_cases "$out/cases" > "$out/check.log" 2>&1
status=$?
if [ $status -ne 1 ] || ! tail -n 1 "$out/check.log" | grep -q '^check_wide_space.py: done$'; then
  echo "FAIL wide_space_test.exit the check exited $status on the test layout (1 expected), see $out/check.log"
  failed=1
fi
report=$out/cases/wide_space.rpt
if [ ! -f "$report" ]; then
  echo "FAIL wide_space_test.report $report is missing"
  failed=1
else
  while read -r name item x0 x1 broken; do
    count=$(awk -v item="$item" -v x0="$x0" -v x1="$x1" '!/^#/ && $1 == item && $2 >= x0 && $2 <= x1 { n++ } END { print n + 0 }' "$report")
    if [ "$count" -eq "$broken" ]; then
      echo "PASS wide_space_test.$name $count $item reported, $broken expected"
    else
      echo "FAIL wide_space_test.$name $count $item reported, $broken expected"
      failed=1
    fi
  done < "$out/cases.expected"
  lines=$(grep -vc '^#' "$report")
  expected=$(awk '{ n += $5 } END { print n + 0 }' "$out/cases.expected")
  if [ "$lines" -ne "$expected" ]; then
    echo "FAIL wide_space_test.count $lines pairs reported, $expected expected"
    failed=1
  fi
fi

check "$out/missing.gds" wide_space_cases "$out/missing" > "$out/missing.log" 2>&1
status=$?
if [ $status -eq 2 ] && grep -q '^FAIL wide_space.run ' "$out/missing.log"; then
  echo "PASS wide_space_test.missing_gds exit 2"
else
  echo "FAIL wide_space_test.missing_gds exit $status (2 expected), see $out/missing.log"
  failed=1
fi

check "$out/cases.gds" no_such_cell "$out/no_cell" > "$out/no_cell.log" 2>&1
status=$?
if [ $status -eq 2 ] && grep -q '^FAIL wide_space.run ' "$out/no_cell.log"; then
  echo "PASS wide_space_test.missing_cell exit 2"
else
  echo "FAIL wide_space_test.missing_cell exit $status (2 expected), see $out/no_cell.log"
  failed=1
fi

if [ $failed -eq 0 ]; then echo "run.sh: PASS"; else echo "run.sh: FAIL"; exit 1; fi
