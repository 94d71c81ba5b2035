#!/usr/bin/env bash
# Runs each of the project's own checks to its end and fails if any failed.
set -uo pipefail

work=${1:-build/checks}
shift || true
targets=${*:-fourstate fourstate-final scan-shift check-vt-final check-index-fanout check-utilization clock-skew check-sram-power check-macros-final check-views model-compare rf-coupling}
mkdir -p "$work" || exit 1
summary=$work/summary.txt
: > "$summary"

status=0
for target in $targets; do
  log=$work/$target.log
  if make --no-print-directory "$target" > "$log" 2>&1; then
    result=PASS
  else
    result=FAIL
    status=1
  fi
  line=$(grep -E 'PASS|FAIL' "$log" | tail -n 1)
  echo "$result $target: ${line:-no result line, see $log}" | tee -a "$summary"
done

echo "own checks: $(grep -c '^PASS' "$summary") passed, $(grep -c '^FAIL' "$summary") failed ($summary)"
exit $status
