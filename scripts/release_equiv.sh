#!/usr/bin/env bash
set -uo pipefail

fail() {
  echo "RELEASE EQUIV FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
release=$(realpath "${1:-$root/rtl/rake_release.sv}" 2>/dev/null) || fail "no release at ${1:-}"
ingress=$(realpath "${2:-$root/rtl/rake_ingress.sv}" 2>/dev/null) || fail "no ingress at ${2:-}"
reference=${RELEASE_REFERENCE:-$root/tests/release/reference/rake_release.sv}
limit=${RELEASE_EQUIV_TIMEOUT:-900}

# tools
for tool in yosys sby timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

for file in "$release" "$ingress" "$reference"; do
  [[ -f $file ]] || fail "missing $file"
done

work=$(mktemp -d /tmp/release_equiv.XXXXXX) || fail "cannot create a work folder"
trap 'rm -rf "$work"' EXIT

# sources
cp "$reference" "$work/gold.sv"
cp "$release" "$work/gate.sv"
cp "$ingress" "$work/rake_ingress.sv"
cp "$root/rtl/rake_clock_gate.sv" "$root/tests/release/sg13g2_slgcp_1.sv" \
  "$root/tests/release/rake_release_frame.sv" "$root/tests/release/release_equiv.ys" \
  "$root/tests/release/ingress_select.sby" "$root/tests/release/ingress_start.sv" \
  "$root/tests/release/release_quiet.sby" "$root/tests/release/release_quiet.sv" "$work/"

# ingress finger select one-hot or zero
(cd "$work" && timeout "$limit" sby -f ingress_select.sby >sby.log 2>&1)
status=$?
grep -E 'summary: engine.*returned|DONE' "$work/sby.log" | sed 's/^.*\] //'
if (( status == 124 )); then
  fail "ingress proof timed out after $limit s"
elif (( status != 0 )) || ! grep -q 'DONE (PASS' "$work/sby.log"; then
  grep -E 'Assert failed|ERROR|error:' "$work/sby.log" | head -10
  fail "ingress finger select not proved one-hot or zero"
fi
echo "ingress finger select one-hot or zero: proved"

# skip and retirement state held at reset while no finger is disabled and no pair
# is 480 or more ahead of its read pointer
(cd "$work" && timeout "$limit" sby -f release_quiet.sby >quiet.log 2>&1)
status=$?
grep -E 'summary: engine.*returned|DONE' "$work/quiet.log" | sed 's/^.*\] //'
if (( status == 124 )); then
  fail "skip state proof timed out after $limit s"
elif (( status != 0 )) || ! grep -q 'DONE (PASS' "$work/quiet.log"; then
  grep -E 'failed assertion|ERROR|error:' "$work/quiet.log" | head -10
  fail "skip or retirement state leaves reset without a disable or a pair 480 ahead"
fi
echo "skip and retirement state at reset without a disable or a pair 480 ahead: proved"

# release against the frozen one, with that state held at reset
(cd "$work" && timeout "$limit" yosys -q -l equiv.log -s release_equiv.ys >/dev/null 2>&1)
status=$?
grep -m 2 -E '^ *(Found [0-9]+ \$equiv cells|Of those cells)' "$work/equiv.log"
if (( status == 124 )); then
  fail "release proof timed out after $limit s"
elif (( status != 0 )) || ! grep -q 'Equivalence successfully proven' "$work/equiv.log"; then
  grep -m 10 -E 'Unproven \$equiv|ERROR|error:' "$work/equiv.log"
  fail "release differs from $reference"
fi
echo "RELEASE EQUIV PASS"
