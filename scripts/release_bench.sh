#!/usr/bin/env bash
set -uo pipefail

fail() {
  echo "RELEASE BENCH FAIL: $*"
  exit 1
}

root=${1:-$(dirname "$0")/..}
root=$(cd "$root" 2>/dev/null && pwd) || fail "no repository at ${1:-$(dirname "$0")/..}"
build_limit=${RELEASE_BUILD_TIMEOUT:-600}
run_limit=${RELEASE_RUN_TIMEOUT:-30}
tests=(restart_flags join_flags stop_flags rejoin_rows rejoin_flags hold_row hold_stop hold_disable hold_join_behind hold_join_ahead
  late_disable silent_wrap)
# review row R2-5: the frozen release must fail these, on the lines given
frozen_fails=(
  "late_disable:rows read that no remaining finger wrote"
  "late_disable:skip count of code 0 is 0, expected 284"
  "silent_wrap:code 0: 4 reads and 0 skips"
  "silent_wrap:without a pair to write"
)

# tools
for tool in verilator timeout make; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

# sources
bench=$root/tests/release/rake_release_tb.sv
rtl=("$root/rtl/rake_release.sv" "$root/rtl/rake_clock_gate.sv")
frozen=$root/tests/release/reference/rake_release.sv
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")

for file in "$bench" "${rtl[@]}" "$frozen" "${models[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done

work=$(mktemp -d /tmp/release_bench.XXXXXX) || fail "cannot create a work folder"
trap 'rm -rf "$work"' EXIT

# build
# The clock gate is the kit cell with its timing checks ignored. The bench probes one
# gate and fails if it passes no clock.
timeout "$build_limit" verilator --binary --timing --assert -j 2 --build-jobs 2 -DFUNCTIONAL \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module rake_release_tb --Mdir "$work/obj" -o release_bench \
  "$bench" "${rtl[@]}" "${models[@]}" >"$work/build.log" 2>&1
status=$?
if (( status == 124 )); then
  fail "build timed out after $build_limit s"
elif (( status != 0 )); then
  grep -E '%Error|error:' "$work/build.log" | head -20
  fail "build error"
fi

# one run per test
failed=()
for test in "${tests[@]}"; do
  timeout "$run_limit" "$work/obj/release_bench" "+test=$test" >"$work/$test.log" 2>&1
  status=$?
  grep -E '^(FAIL|RELEASE TEST|%Error|\[)' "$work/$test.log" | head -20
  if ! grep -q "^RELEASE TEST $test PASS" "$work/$test.log"; then
    grep '^shift ' "$work/$test.log" | head -40
  fi
  if (( status == 124 )); then
    echo "RELEASE TEST $test FAIL (timed out after $run_limit s)"
    failed+=("$test")
  elif (( status != 0 )) || ! grep -q "^RELEASE TEST $test PASS" "$work/$test.log"; then
    grep -q "^RELEASE TEST $test " "$work/$test.log" || echo "RELEASE TEST $test FAIL (no verdict, exit status $status)"
    failed+=("$test")
  fi
done

# the frozen release against the R2-5 tests, which must fail there
timeout "$build_limit" verilator --binary --timing --assert -j 2 --build-jobs 2 -DFUNCTIONAL -DRELEASE_FROZEN \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --top-module rake_release_tb --Mdir "$work/frozen" -o release_bench \
  "$bench" "$frozen" "$root/rtl/rake_clock_gate.sv" "${models[@]}" >"$work/frozen_build.log" 2>&1
if (( $? != 0 )); then
  grep -E '%Error|error:' "$work/frozen_build.log" | head -20
  failed+=("frozen build")
fi
for entry in "${frozen_fails[@]}"; do
  test=${entry%%:*}
  line=${entry#*:}
  log=$work/frozen_$test.log
  [[ -f $log ]] || timeout "$run_limit" "$work/frozen/release_bench" "+test=$test" >"$log" 2>&1
  if grep -q "^RELEASE TEST $test FAIL" "$log" && grep -q "^FAIL .*$line" "$log"; then
    echo "FROZEN RELEASE $test fails as it must: $(grep -m1 "^FAIL .*$line" "$log")"
    [[ $entry == "${frozen_fails[0]}" || $test != "${previous:-}" ]] && grep -m1 '^late release' "$log"
    previous=$test
  else
    echo "FROZEN RELEASE $test FAIL: no failure '$line' on the frozen release"
    failed+=("frozen $test")
  fi
done

(( ${#failed[@]} == 0 )) || fail "${failed[*]}"
echo "RELEASE BENCH PASS"
