#!/bin/bash
# Latency figures of one build

set -euo pipefail
cd "$(dirname "$0")/.."

build=${1:?usage: scripts/latency.sh rtl|bank-netlist|top-netlist OUT_DIR CELL_MODELS}
out=${2:?usage: scripts/latency.sh rtl|bank-netlist|top-netlist OUT_DIR CELL_MODELS}
models=${3:?usage: scripts/latency.sh rtl|bank-netlist|top-netlist OUT_DIR CELL_MODELS}
bank_netlist=${BANK_NETLIST:-build/tsu_bank/final.v}
top_netlist=${TOP_NETLIST:-build/tsu_top/final.v}
bounds=${LATENCY_BOUNDS:?set LATENCY_BOUNDS, for example inv_latency_cycles=14}
jobs=${LATENCY_JOBS:-3}
run_seconds=${LATENCY_SECONDS:-1800}
tests=(workload sweep_stream rate)
started=$(date +%s)

fail() {
  echo "latency-$build: FAIL, $*"
  exit 1
}

# check the tools and inputs
for tool in verilator python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool is missing"
done
echo "latency-$build: $(verilator --version)"
[ -f "$models" ] || fail "the cell models $models are missing"
declare -A netlists=()
case $build in
  rtl) ;;
  bank-netlist) netlists=([tsu_bank]=$bank_netlist) ;;
  top-netlist) netlists=([tsu_top]=$top_netlist [tsu_bank]=$bank_netlist) ;;
  *) fail "unknown build $build" ;;
esac
for netlist in "${netlists[@]}"; do
  [ -f "$netlist" ] || fail "$netlist is missing"
  echo "latency-$build: $netlist, written $(date -r "$netlist" '+%Y-%m-%d %H:%M')"
done
rm -rf "$out"
mkdir -p "$out"

# Drop the instances without any connection (fillers, decaps, tap cells),
# over a million in the top, which no simulation needs.
for level in "${!netlists[@]}"; do
  netlist=${netlists[$level]}
  copy=$out/$level.v
  grep -v -E '^ +[A-Za-z0-9_]+ +[^ ]+ +\(\);$' "$netlist" > "$copy" || fail "nothing left of $netlist"
  echo "latency-$build: $(( $(wc -l < "$netlist") - $(wc -l < "$copy") )) physical-only instances dropped from $netlist"
done

# list the sources: RTL in the order of design.json, less the levels that a netlist replaces
python3 - "$build" "$out" > "$out/sources.f" <<'EOF'
import json, os, sys
build, out = sys.argv[1:3]
design = json.load(open("design.json"))
if design["top"] != "tsu_top":
    sys.exit("latency: design.json names top %s, not tsu_top" % design["top"])
files = []
if build == "rtl":
    files += design["files"]
elif build == "bank-netlist":
    files += [path for path in design["files"] if not path.startswith("rtl/bank/")]
    files += [os.path.join(out, "tsu_bank.v")]
else:
    files += [os.path.join(out, "tsu_top.v"), os.path.join(out, "tsu_bank.v")]
files.append("rtl/common/fakeram7_128x64.sv")
files += design["bench"]["files"]
for path in files:
    print(path)
print("+incdir+" + "+".join(design["bench"]["inc"]))
EOF
while read -r file; do
  [[ $file == +* ]] || [ -f "$file" ] || fail "$file is missing"
done < "$out/sources.f"
echo "$models" >> "$out/sources.f"
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
echo "latency-$build: $(grep -vc '^+' "$out/sources.f") source files in $out/sources.f, clk period $period_ns ns"

# Build with Verilator. The netlists give over 100 MB of C++, which is
# compiled at -O1 to keep the build within a few minutes.
echo "latency-$build: building with $jobs jobs"
start=$(date +%s)
if ! verilator --binary --timing -j "$jobs" --top-module tsu_tb --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0" --Mdir "$out/obj" -o bench -f "$out/sources.f" > "$out/build.log" 2>&1; then
  tail -30 "$out/build.log"
  fail "the build failed, see $out/build.log"
fi
echo "latency-$build: built in $(( $(date +%s) - start )) s, $(grep -c '%Warning' "$out/build.log" || true) warnings in $out/build.log"

# run the workload, the sweep stream and the lookup rates
logs=()
for test in "${tests[@]}"; do
  log=$out/$test.log
  start=$(date +%s)
  set +e
  timeout "$run_seconds" "$out/obj/bench" +test="$test" +period_ns="$period_ns" > "$log" 2>&1
  status=$?
  set -e
  [ "$status" -ne 124 ] || fail "test $test timed out after $run_seconds s, see $log"
  [ "$status" -eq 0 ] || fail "test $test stopped with exit status $status, see $log"
  echo "latency-$build: test $test ran $(sed -n 's/^tsu_tb: \([0-9]*\) cycles.*/\1/p' "$log") cycles in $(( $(date +%s) - start )) s"
  logs+=("$log")
done

# judge the figures
echo "latency-$build: built and ran in $(( $(date +%s) - started )) s"
python3 scripts/latency_check.py "$build" "$bounds" "${logs[@]}"
