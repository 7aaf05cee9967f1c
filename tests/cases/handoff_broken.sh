#!/bin/bash
# Broken views for the hand-off read-back

set -euo pipefail
cd "$(dirname "$0")/../.."

handoff=${1:?usage: tests/cases/handoff_broken.sh HANDOFF OUT_DIR}
out=${2:?usage: tests/cases/handoff_broken.sh HANDOFF OUT_DIR}
tech=$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt

fail() {
  echo "handoff-check-broken: FAIL, $*"
  exit 1
}

[ -f "$handoff/manifest" ] || fail "$handoff/manifest does not exist, so run make handoff first"

# Make a hand-off folder of links to the clean views, for one view to be
# replaced in it.
folder() {
  rm -rf "${out:?}/$1"
  mkdir -p "$out/$1"
  for file in "$handoff"/*; do
    [ -f "$file" ] && ln -s "$(realpath "$file")" "$out/$1/$(basename "$file")"
  done
}

# Run a check that must fail, and fail unless its log names each cause.
expect_failure() {
  local name=$1 causes=$2
  shift 2
  echo "handoff-check-broken: running the $name case, log in $out/$name.log"
  if "$@" > "$out/$name.log" 2>&1; then
    tail -20 "$out/$name.log"
    fail "the $name case passed"
  fi
  local cause
  while IFS= read -r cause; do
    grep -qF -- "$cause" "$out/$name.log" || { tail -20 "$out/$name.log"; fail "the $name case failed, but not on: $cause"; }
    echo "handoff-check-broken: the $name case fails on: $cause"
  done <<< "$causes"
}

timing() {
  env LEVEL="$1" MODE=func CORNER=slow HANDOFF="$out/$2" REPORT="$out/$2.rpt" FLOW_HOME="$FLOW_HOME" \
    "$STA" -no_init -no_splash -threads "$HANDOFF_THREADS" -exit scripts/handoff_timing.tcl
}

# The bank's abstract with its clock pin renamed and its outline 1 um
# wider: the layout labels a pin that the abstract lacks, and the manifest
# no longer matches.
folder abstract
rm "$out/abstract/tsu_bank.lef"
awk '($1 == "PIN" || $1 == "END") && $2 == "clk" { sub(/clk$/, "clk_spare") } $1 == "SIZE" { $2 += 1 } { print }' \
  "$handoff/tsu_bank.lef" > "$out/abstract/tsu_bank.lef"
expect_failure abstract "pin clk_spare has no label in the layout
the layout labels clk on M3, which the abstract has no pin for
the outline is" \
  "$PYTHON_EXE" scripts/lef_gds_check.py "$tech" "$out/abstract/tsu_bank.lef" "$out/abstract/tsu_bank.gds"
expect_failure manifest "tsu_bank.lef has changed since the manifest was written" "$PYTHON_EXE" scripts/handoff.py verify --out "$out/abstract"

# The bank's SPEF without the net of cmd_valid, which the bank reads
folder parasitics
rm "$out/parasitics/tsu_bank_slow.spef"
net=$(awk '$2 == "cmd_valid" { print $1; exit }' "$handoff/tsu_bank_slow.spef")
[ -n "$net" ] || fail "the SPEF names no net cmd_valid"
awk -v net="$net" '$1 == "*D_NET" && $2 == net { skip = 1 } !skip { print } skip && $1 == "*END" { skip = 0 }' \
  "$handoff/tsu_bank_slow.spef" > "$out/parasitics/tsu_bank_slow.spef"
expect_failure parasitics "cmd_valid drives a net without parasitics" timing tsu_bank parasitics

# The bank's slow Liberty with the pin cmd_valid renamed, which the top
# connects at every bank
folder liberty
rm "$out/liberty/tsu_bank_slow.lib"
sed 's/pin("cmd_valid")/pin("cmd_valid_spare")/' "$handoff/tsu_bank_slow.lib" > "$out/liberty/tsu_bank_slow.lib"
expect_failure liberty "port cmd_valid not found" timing tsu_top liberty

# The top's slow Liberty without the pin fab_cmd_valid, a port of the
# netlist and the abstract
folder top_liberty
rm "$out/top_liberty/tsu_top_slow.lib"
grep -qF 'pin("fab_cmd_valid")' "$handoff/tsu_top_slow.lib" || fail "the top's slow Liberty has no pin fab_cmd_valid"
awk '!skip && index($0, "pin(\"fab_cmd_valid\")") { skip = 1; depth = 0 }
  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth <= 0) skip = 0; next }
  { print }' "$handoff/tsu_top_slow.lib" > "$out/top_liberty/tsu_top_slow.lib"
expect_failure top_liberty "port fab_cmd_valid has no pin in the Liberty cell" \
  env CORNER=slow HANDOFF="$out/top_liberty" FLOW_HOME="$FLOW_HOME" \
  "$STA" -no_init -no_splash -threads "$HANDOFF_THREADS" -exit scripts/handoff_liberty.tcl

echo "handoff-check-broken: the abstract, manifest, parasitics and both Liberty cases fail as they should"
