#!/usr/bin/env bash
set -uo pipefail

fail() {
  echo "BENCH RUNS FAIL: $*"
  exit 1
}

usage() {
  echo "usage: $0 [--patch FILE] [--listed] [PLUSARGS ...]"
  echo "Builds the main bench with Verilator and runs +test=field_mix, the given plusargs or,"
  echo "with --listed, the runs of design.json. --patch builds on a patched copy of rtl/."
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd) || fail "no repository above $0"
build_limit=${BENCH_BUILD_TIMEOUT:-1200}
run_limit=${BENCH_RUN_TIMEOUT:-60}

patch_file=
listed=0
runs=()
while (( $# > 0 )); do
  case $1 in
    --patch)
      (( $# >= 2 )) || usage
      patch_file=$2
      shift 2
      ;;
    --listed)
      listed=1
      shift
      ;;
    -h|--help)
      usage
      ;;
    -*)
      usage
      ;;
    *)
      runs+=("$1")
      shift
      ;;
  esac
done

# tools
for tool in verilator make timeout python3 patch md5sum; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

# design.json
design=$root/design.json
[[ -f $design ]] || fail "missing $design"
read_design() {
  python3 -c "import json, sys; d = json.load(open(sys.argv[1])); $1" "$design"
}
mapfile -t rtl_files < <(read_design 'print("\n".join(d["files"]))')
mapfile -t bench_files < <(read_design 'print("\n".join(d["bench"]["files"]))')
top=$(read_design 'print(d["bench"]["top"])') || fail "cannot read the bench top from $design"
period=$(read_design 'print(d["clocks"][0]["period_ns"])') || fail "cannot read the clock period from $design"
(( ${#rtl_files[@]} > 0 && ${#bench_files[@]} > 0 )) || fail "no file list in $design"
if (( listed )); then
  mapfile -t listed_runs < <(read_design 'print("\n".join(d["bench"]["plusargs"]))')
  runs+=("${listed_runs[@]}")
fi
(( ${#runs[@]} > 0 )) || runs=("+test=field_mix")

# models of the SRAM macro and the clock gate cell
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
)

for file in "${rtl_files[@]/#/$root/}" "${bench_files[@]/#/$root/}" "${models[@]}"; do
  [[ -f $file ]] || fail "missing $file"
done

# sources, patched in a copy
if [[ -n $patch_file ]]; then
  patch_file=$(cd "$(dirname "$patch_file")" 2>/dev/null && pwd)/$(basename "$patch_file")
  [[ -f $patch_file ]] || fail "missing $patch_file"
  variant=$(basename "$patch_file" .patch)
else
  variant=frozen
fi
out=$root/build/bench_field_mix/$variant
mkdir -p "$out" || fail "cannot create $out"
rm -rf "$out/src"
mkdir -p "$out/src"
cp -r "$root/rtl" "$out/src/rtl" || fail "cannot copy rtl/"
if [[ -n $patch_file ]]; then
  (cd "$out/src" && patch -p1 -s --no-backup-if-mismatch <"$patch_file") || fail "$patch_file does not apply to rtl/"
  if diff -rq "$root/rtl" "$out/src/rtl" >/dev/null; then
    fail "$patch_file changes nothing in rtl/"
  fi
fi
sources=("${rtl_files[@]/#/$out/src/}" "${bench_files[@]/#/$root/}")

# build, skipped when no source changed
# The clock gate is the kit cell, whose timing checks Verilator ignores. FUNCTIONAL selects
# the zero-delay view of the SRAM model.
stamp=$(cat "${sources[@]}" "${models[@]}" | md5sum | cut -d' ' -f1)
binary=$out/obj/bench
if [[ ! -x $binary || $(cat "$out/sources.md5" 2>/dev/null) != "$stamp" ]]; then
  rm -rf "$out/obj" "$out/sources.md5"
  start=$SECONDS
  timeout "$build_limit" verilator --binary --timing -j 2 --build-jobs 2 -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD -Wno-MODDUP \
    --timescale 1ns/1ps --top-module "$top" --Mdir "$out/obj" -o bench \
    "${models[@]}" "${sources[@]}" >"$out/build.log" 2>&1
  status=$?
  if (( status == 124 )); then
    fail "build timed out after $build_limit s"
  elif (( status != 0 )) || [[ ! -x $binary ]]; then
    grep -E '%Error|error:' "$out/build.log" | head -20
    fail "build error, see $out/build.log"
  fi
  echo "$stamp" >"$out/sources.md5"
  echo "built $variant bench in $((SECONDS - start)) s"
fi

# runs, each passed only by a last line of BENCH PASS
# Lines that begin with "- " are Verilator's own and come after the bench's verdict.
cd "$root" || fail "cannot enter $root"
failed=()
for run in "${runs[@]}"; do
  read -ra args <<<"$run"
  name=$(tr ' ' ',' <<<"${run//+/}")
  log=$out/$name.log
  start=$(date +%s.%N)
  timeout "$run_limit" "$binary" +verilator+seed+1 "${args[@]}" "+period_ns=$period" >"$log" 2>&1
  status=$?
  seconds=$(python3 -c "import sys; print(f'{float(sys.argv[2]) - float(sys.argv[1]):.2f}')" "$start" "$(date +%s.%N)")
  echo "== $name on $variant rtl"
  grep -v '^- ' "$log"
  last=$(grep -v '^- ' "$log" | grep -v '^[[:space:]]*$' | tail -n 1)
  if (( status == 124 )); then
    verdict="FAIL (timed out after $run_limit s)"
  elif grep -qE 'BENCH FAIL|%Error|\$error|Assertion failed' "$log"; then
    verdict="FAIL (errors printed)"
  elif [[ $last != "BENCH PASS" ]]; then
    verdict="FAIL (no verdict, exit status $status)"
  elif (( status != 0 )); then
    verdict="FAIL (exit status $status)"
  else
    verdict=PASS
  fi
  echo "RUN $name $verdict in $seconds s"
  [[ $verdict == PASS ]] || failed+=("$name")
done

(( ${#failed[@]} == 0 )) || fail "${#failed[@]} of ${#runs[@]} runs on $variant rtl (${failed[*]})"
echo "BENCH RUNS PASS: ${#runs[@]} of ${#runs[@]} runs on $variant rtl"
