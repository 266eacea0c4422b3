#!/usr/bin/env bash
set -uo pipefail

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." 2>/dev/null && pwd) || fail "no repository above $0"
cd "$root" || fail "cannot enter $root"
stage=${1:-3_4_scan_chains}
if [[ $stage == *.odb ]]; then
  database=$stage
else
  database=build/flow/$stage.odb
fi
limit=${SCAN_SHIFT_TIMEOUT:-600}

# tools
for tool in openroad iverilog vvp timeout python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
banner=$(iverilog -V 2>&1 | head -n 1)
major=$(sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' <<<"$banner")
(( ${major:-0} >= 13 )) || fail "Icarus Verilog 13 or later is needed, found '$banner'"

# sources
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
bench=tests/scan/rake_scan_tb.sv
sram=tests/scan/sram_stub.v
models=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")
for file in "$database" "$bench" "$sram" "${models[@]}" scripts/check_chains.tcl scripts/scan_q_delay.py; do
  [[ -f $file ]] || fail "missing $file"
done
if [[ -n ${CHAIN_CASE:-} ]]; then
  [[ -f $CHAIN_CASE ]] || fail "missing $CHAIN_CASE"
fi

work=$(mktemp -d /tmp/scan_shift.XXXXXX) || fail "cannot create a work folder"
trap 'rm -rf "$work"' EXIT

# chain lengths and gate netlist from the database
# The lengths come from the chain check, which also applies CHAIN_CASE. Its verdict is
# printed but does not stop the run, so that a broken chain is also seen in simulation.
export SCAN_DATABASE=$database
CHAIN_LENGTHS=$work/lengths \
  timeout "$limit" openroad -no_init -no_splash -threads 4 -exit scripts/check_chains.tcl >"$work/check.log" 2>&1
grep -E '^(FAIL|chain check)' "$work/check.log" | head -20
[[ -s $work/lengths ]] || fail "the chain check wrote no lengths (see its log above)"
read -r -a lengths <"$work/lengths"
(( ${#lengths[@]} == 8 )) || fail "expected eight chain lengths, read '${lengths[*]}'"

cat >"$work/netlist.tcl" <<'TCL'
read_db $env(SCAN_DATABASE)
if {[info exists env(CHAIN_CASE)] && $env(CHAIN_CASE) ne ""} {
  source $env(CHAIN_CASE)
}
write_verilog $env(SCAN_NETLIST)
TCL
SCAN_NETLIST=$work/netlist.v timeout "$limit" openroad -no_init -no_splash -threads 4 -exit "$work/netlist.tcl" \
  >"$work/netlist.log" 2>&1
status=$?
if (( status != 0 )) || [[ ! -s $work/netlist.v ]]; then
  tail -n 20 "$work/netlist.log"
  fail "no netlist written from $database (exit status $status)"
fi

# register outputs 1 ps late, so that no clock edge behind the tree comes after a data change
python3 scripts/scan_q_delay.py "$work/netlist.v" "$work/netlist_q.v" || fail "no register delays written"

# compile
# Icarus rather than Verilator: the kit's flop model never loads in Verilator 5.046, and
# the flat netlist takes about eight minutes to build there.
timeout "$limit" iverilog -g2012 -DFUNCTIONAL -s rake_scan_tb -o "$work/scan.vvp" \
  "$bench" "$work/netlist_q.v" "$sram" "${models[@]}" >"$work/compile.log" 2>&1
status=$?
if (( status == 124 )); then
  fail "compile timed out after $limit s"
elif (( status != 0 )); then
  grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" | head -20
  fail "compile error"
fi

# shift
plusargs=()
for chain in "${!lengths[@]}"; do
  plusargs+=("+length$chain=${lengths[$chain]}")
done
timeout "$limit" vvp -n "$work/scan.vvp" "${plusargs[@]}" >"$work/sim.log" 2>&1
status=$?
grep -E '^(FAIL|SCAN CHAIN)' "$work/sim.log"
verdict=$(grep '^SCAN SHIFT ' "$work/sim.log" | tail -n 1)

if (( status == 124 )); then
  fail "simulation timed out after $limit s"
elif [[ -z $verdict ]]; then
  tail -n 20 "$work/sim.log"
  fail "simulation ended without a verdict (exit status $status)"
fi

echo "$verdict"
[[ $verdict == "SCAN SHIFT PASS" && $status -eq 0 ]]
