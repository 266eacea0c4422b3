#!/usr/bin/env bash
# usage: scripts/check_views.sh OUTLINE DATABASE
set -eo pipefail
outline=$1
export VIEWS_DATABASE=$2
export VIEWS_DIR=build/views/$outline
export CHECK_DIR=build/check_views/$outline
openroad="openroad -no_init -no_splash -threads ${NUM_CORES:-4} -exit"
mkdir -p "$CHECK_DIR"

# flat timing, once for each database and parasitics
for corner in slow typ fast; do
  for budgets in signoff edge; do
    result=$CHECK_DIR/flat_${budgets}_$corner.txt
    if [ "$result" -nt "$VIEWS_DATABASE" ] && [ "$result" -nt "$VIEWS_DIR/rake_$corner.spef" ] \
        && [ "$result" -nt constraints/rake_func.sdc ] && [ "$result" -nt constraints/rake_interface.sdc ]; then
      continue
    fi
    CORNER=$corner BUDGETS=$budgets $openroad scripts/check_views_flat.tcl > "$CHECK_DIR/flat_${budgets}_$corner.log" 2>&1
  done
done

# a case damages a copy of the models
models=$VIEWS_DIR
if [ -n "$VIEWS_CASE" ]; then
  models=$CHECK_DIR/case
  rm -rf "$models"
  mkdir -p "$models"
  cp "$VIEWS_DIR"/rake_func_*.lib "$models"/
  python3 "$VIEWS_CASE" "$models"
fi

for corner in slow typ fast; do
  CORNER=$corner MODEL=$models/rake_func_$corner.lib sta -no_init -no_splash -exit scripts/check_views_model.tcl \
    > "$CHECK_DIR/model_$corner.log" 2>&1
done

python3 scripts/check_views.py "$CHECK_DIR" "$VIEWS_DIR" "$models" "${VIEWS_FLOW_SPEF:-}"
