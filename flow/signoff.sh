#!/usr/bin/env bash
# sign-off of both levels on the built databases: the signoff command at the tile and then the top, and the
# project's own checks. Every step runs; the summary counts only a step that passed as passed.
set -u
cd "$(dirname "$0")/.."
log=build/signoff/steps
rm -rf "$log"
mkdir -p "$log"
tile=build/llr_tile
top=build/llr_top

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log/$name.log" 2>&1; then
    echo "pass $name ($((SECONDS - start)) s)" | tee "$log/$name.result"
  else
    echo "FAIL $name ($((SECONDS - start)) s), log in $log/$name.log" | tee "$log/$name.result"
    tail -5 "$log/$name.log"
  fi
}

# a level is signed off only on SIGNOFF PASS; OPEN and PARTIAL exit 0 but are not a pass here
signoff_level() {
  signoff run "signoff/$1.toml" -j "${SIGNOFF_CORES:-8}" || return 1
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' "build/signoff/$1/report.json"
}

flat() {
  env DESIGN=llr_top MODE=$1 CORNER=$2 NETLISTS="$top/6_final.v $tile/9_swap.v" SPEF=$top/6_final.spef \
    BLOCKS="llr_tile 12 $tile/9_swap.spef" SDC=flow/constraints/llr_top.$1.sdc REPORT=$log/flat_$1_$2.txt \
    sta -no_init -no_splash -exit -threads 2 flow/flat_timing.tcl
}

# the command at each level, tile first, since the top's levels check reads the tile's run
step signoff_tile signoff_level llr_tile
step signoff_top signoff_level llr_top

# own checks: scan shift through every chain, reset in four states, and the targets that the command does not judge
step scan_shift env TILE_DB=$tile/9_swap.odb TOP_DB=$top/6_final.odb tests/scan_shift/run.sh
step reset_sim tests/reset_sim/run.sh
step vt_share env DATABASES="$tile/9_swap.odb $top/6_final.odb" openroad -no_init -no_splash -exit -threads 1 tests/targets/vt_share.tcl
step utilization env FLOORPLAN=$tile/2_floorplan.odb FINAL=$tile/9_swap.odb openroad -no_init -no_splash -exit -threads 1 tests/targets/utilization.tcl
step bench_figures tclsh tests/targets/bench_figures.tcl build/signoff/llr_top
step clock_targets tclsh tests/targets/clock_targets.tcl $tile/reports/final_clock.txt $top/reports/final_clock.txt

# flat timing across the hierarchy, two sessions at a time (about 10 GB each)
for mode in func shift; do
  step flat_${mode}_slow flat $mode slow &
  step flat_${mode}_fast flat $mode fast &
  wait
done

pass_count=$(cat "$log"/*.result | grep -c '^pass')
fail_count=$(cat "$log"/*.result | grep -c '^FAIL')
echo "signoff: $pass_count passed, $fail_count failed"
[ "$fail_count" -eq 0 ]
