#!/usr/bin/env bash
set -uo pipefail

fail() {
  echo "LANE MUTANT PROOF FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
limit=${LANE_MUTANT_TIMEOUT:-1800}

for tool in yosys yosys-abc sby timeout perl; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

work=$(mktemp -d /tmp/lane_mutants.XXXXXX) || fail "cannot create a work folder"
trap 'rm -rf "$work"' EXIT

for file in rtl/rake_lane.sv rtl/rake_combiner.sv rtl/rake_clock_gate.sv tests/release/sg13g2_slgcp_1.sv \
  tests/proofs/lane_window.sv tests/proofs/lane_mutants.sby tests/proofs/sampling_miter.sv \
  tests/proofs/sampling.sby tests/proofs/clock_step.v; do
  [[ -f $root/$file ]] || fail "missing $file"
  cp "$root/$file" "$work/"
done

# lane copies, each named rake_lane_mutant and changed in the given lines only
# m14, m96 and m99 are the seed 2 draw's survivors. bad_swap is the draw's mutant 93, which
# the bench catches, and bad_phase ends a pair with diversity after three products.
lane_copy() {
  local name=$1 lines=$2 program=$3 changed
  perl -0pe "s/^module rake_lane \(/module rake_lane_mutant (/m; $program" "$work/rake_lane.sv" >"$work/$name.sv"
  changed=$(diff "$work/rake_lane.sv" "$work/$name.sv" | grep -c '^>')
  (( changed == lines + 1 )) || fail "$name: $changed lines changed in rtl/rake_lane.sv, expected $((lines + 1))"
}

lane_copy lane_m14 1 "s/chan_swap <= diversity && \(phase < 2'd2\);/chan_swap <= (phase < 2'd2);/"
lane_copy lane_m96 1 "s/(    end else begin\n)(      chan_swap <= 1'b0;\n)/\$1      run <= !last_phase;\n\$2/"
lane_copy lane_m99 1 "s/assign last_phase = diversity \? \(phase == 2'd3\)/assign last_phase = diversity ? 1'b0/"
lane_copy lane_bad_swap 1 "s/chan_swap <= \(div_mode == 2'd1\) \|\| \(div_mode == 2'd2\);/chan_swap <= 1'b1;/"
lane_copy lane_bad_phase 1 "s/assign last_phase = diversity \? \(phase == 2'd3\)/assign last_phase = diversity ? (phase == 2'd2)/"

# one task at a time, each with its own log
run_task() {
  local file=$1 task=$2
  (cd "$work" && timeout "$limit" sby -f "$file.sby" "$task" >>"$file.log" 2>&1)
  (( $? == 124 )) && fail "$file task $task timed out after $limit s"
  return 0
}

# lanes
for task in m14 m96 m99 bad_swap bad_phase; do
  run_task lane_mutants "$task"
done
for task in m14 m96 m99; do
  grep -q "\[lane_mutants_$task\] DONE (PASS" "$work/lane_mutants.log" || fail "lane of mutant ${task#m} not proved"
  echo "lane of mutant ${task#m}: proved"
done
for task in bad_swap bad_phase; do
  grep -q "\[lane_mutants_$task\] DONE (FAIL" "$work/lane_mutants.log" || fail "the lane proof did not reject $task"
  echo "lane $task: rejected"
done

# combiner sampling
for task in facts cover data0 data4 short free; do
  run_task sampling "$task"
done
for task in facts cover data0 data4; do
  grep -q "\[sampling_$task\] DONE (PASS" "$work/sampling.log" || fail "sampling task $task did not pass"
done
echo "sampling control facts: proved"
for task in short free; do
  grep -q "\[sampling_$task\] DONE (FAIL" "$work/sampling.log" || fail "the sampling proof did not reject $task"
  echo "sampling $task: rejected"
done

# The data proof is one edge of induction over the facts, which the base case of data0 and
# data4 starts. ABC's signal correspondence merges the registers that both combiners share
# first, since Yices did not finish the step in 20 minutes without it.
for lane in 0 4; do
  aig=$work/sampling_data$lane/model/design_aiger.aig
  [[ -f $aig ]] || fail "no model for lane $lane"
  timeout "$limit" yosys-abc -c "read_aiger $aig; fold; strash; orpos; &get; &scorr; &put; ind -F 2" \
    >"$work/ind$lane.log" 2>&1
  (( $? == 124 )) && fail "induction for lane $lane timed out after $limit s"
  grep -q 'Networks are equivalent' "$work/ind$lane.log" || fail "combiner outputs not proved equal for lane $lane"
  echo "combiner outputs from lane $lane: proved"
done

echo "LANE MUTANT PROOF PASS"
