#!/bin/bash
# Case logs for the latency check

set -euo pipefail
cd "$(dirname "$0")/../.."

out=${1:?usage: tests/cases/latency_broken.sh OUT_DIR}
bounds=${LATENCY_BOUNDS:?set LATENCY_BOUNDS as scripts/latency.mk does}
mkdir -p "$out"

fail() {
  echo "latency-broken: FAIL, $*"
  exit 1
}

# Each log is a passing workload log with one fault, which the check
# must name.
while IFS='|' read -r name reason; do
  log=tests/cases/latency_$name.log
  [ -f "$log" ] || fail "$log is missing"
  if python3 scripts/latency_check.py "$name" "$bounds" "$log" > "$out/$name.out" 2>&1; then
    cat "$out/$name.out"
    fail "$log passed the check"
  fi
  grep 'FAIL, ' "$out/$name.out"
  grep -qF "FAIL, $reason" "$out/$name.out" || fail "$log failed, but not with '$reason'"
  echo "latency-broken: $log fails with '$reason'"
done <<'CASES'
over_bound|inv_latency_cycles is 15, over the bound of 14
missing|no FIGURE lookup_latency_cycles line in tests/cases/latency_missing.log
unparsed|unparsed line tests/cases/latency_unparsed.log:
rate_under|lookup_rate_one_bank is 0.334, under the bound of 0.444
CASES
echo "latency-broken: every case log fails the check for its own reason, as it should"
