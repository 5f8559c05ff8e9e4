#!/usr/bin/env bash
# Continuous-integration checks. Groups that do not depend on each other run side by side.
set -u
cd "$(dirname "$0")/.."
log=build/ci
rm -rf "$log"
mkdir -p "$log"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log/$name.log" 2>&1; then
    echo "pass $name ($((SECONDS - start)) s)" | tee "$log/$name.result"
  else
    echo "FAIL $name ($((SECONDS - start)) s), log in $log/$name.log" | tee "$log/$name.result"
    tail -25 "$log/$name.log"
  fi
}

passed() {
  grep -q '^pass' "$log/$1.result" 2>/dev/null
}

# function of the RTL: model self-test, bench, coverage and mutants at both levels, reset simulation,
# and the bench's runs on tiles with four candidate levels
function_group() {
  step model python3 -m pytest -q model/test_model.py
  step reset_sim tests/reset_sim/run.sh
  step four_candidates tests/four_candidates/run.sh
}

top_function() {
  step function_top signoff run signoff/llr_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_top
}

tile_function() {
  step function_tile signoff run signoff/llr_tile.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function_tile
}

# tile flow through placement, its constraints and taps, and the slot check
tile_flow() {
  step tile_place make ci-tile
  if passed tile_place; then
    step early_tile signoff run signoff/llr_tile.toml --early build/llr_tile/3_place.odb --out build/signoff/ci_early_tile
  else
    echo "FAIL early_tile: no placed tile" | tee "$log/early_tile.result"
  fi
}

# top synthesis and floorplan, and its constraints on the synthesized netlist
top_flow() {
  step top_floorplan make top-floorplan
  if passed top_floorplan; then
    step early_top signoff run signoff/llr_top.toml --early build/llr_top/1_synth.tiles.v --out build/signoff/ci_early_top
  else
    echo "FAIL early_top: no top netlist" | tee "$log/early_top.result"
  fi
}

function_group &
top_function &
tile_function &
tile_flow &
top_flow &
wait

# floorplan and scan targets, on the placed tile and the top's floorplan
if passed tile_place && passed top_floorplan; then
  step floorplan_check env TOP_PLACED_DB=build/llr_top/2_floorplan.odb openroad -no_init -no_splash -exit flow/check_floorplan.tcl
else
  echo "FAIL floorplan_check: a database is missing" | tee "$log/floorplan_check.result"
fi

pass_count=$(cat "$log"/*.result | grep -c '^pass')
fail_count=$(cat "$log"/*.result | grep -c '^FAIL')
echo "ci: $pass_count passed, $fail_count failed"
[ "$fail_count" -eq 0 ]
