#!/usr/bin/env bash
set -uo pipefail

fail() {
  echo "PRODUCT GATE PROOF FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
limit=${PRODUCT_GATE_TIMEOUT:-600}

for tool in yosys sby timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

work=$(mktemp -d /tmp/product_gate.XXXXXX) || fail "cannot create a work folder"
trap 'rm -rf "$work"' EXIT

for file in rtl/rake_lane.sv rtl/rake_clock_gate.sv tests/release/sg13g2_slgcp_1.sv \
  tests/proofs/product_gate.sby tests/proofs/product_hold.sv; do
  [[ -f $root/$file ]] || fail "missing $file"
  cp "$root/$file" "$work/"
done

# a lane whose operand gate also opens while the product gate is closed, which the proof must reject
sed 's/\.enable  (cap_valid | chan_swap)/.enable  (cap_valid | chan_swap | !run)/' \
  "$work/rake_lane.sv" >"$work/rake_lane_bad.sv"
cmp -s "$work/rake_lane.sv" "$work/rake_lane_bad.sv" && fail "the operand gate of rtl/rake_lane.sv was not found"

(cd "$work" && timeout "$limit" sby -f product_gate.sby >sby.log 2>&1)
status=$?
grep -E 'summary: engine.*returned|DONE' "$work/sby.log" | sed 's/^.*\] //'
(( status == 124 )) && fail "timed out after $limit s"

grep -q '\[product_gate_lane\] DONE (PASS' "$work/sby.log" \
  || fail "operands not proved held over the edges at which the product gate is closed"
grep -q '\[product_gate_bad_lane\] DONE (FAIL' "$work/sby.log" \
  || fail "the proof did not reject a lane whose operands change while the product gate is closed"
echo "PRODUCT GATE PROOF PASS"
