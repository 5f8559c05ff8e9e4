#!/usr/bin/env bash
# The design's bench replayed on tiles with four candidate levels (CANDIDATES = 4).
#
# The design is built with CANDIDATES = 3, the setting that the sign-off bench, coverage and
# mutants see, so the four-candidate code of tile_distance and tile_llr is elaborated only here.
# The reference model gives the expected responses for four candidates (model/cases.py
# --candidates 4, written into the build folder). The tile's RTL is copied into the build folder
# with its parameter's default set to 4; llr_top instantiates its tiles with no parameter, so all
# twelve tiles take it, as the tile flow sets CANDIDATES on the hardened tile. All twelve runs of
# the design's bench are replayed, and each must end in BENCH PASS.
set -u -o pipefail

cd "$(dirname "$0")/../.."

fail() {
  echo "FAIL $1"
  exit 1
}

for tool in python3 verilator yosys timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

# kit cells in the RTL: the sequential ones modelled from the kit's Liberty, and the clock gate,
# which read_liberty leaves out, from the scan shift test's model
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
sequential_liberty=$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
clock_gate=tests/scan_shift/icg_cell.sv

design=designs/llr_top.json
tile_rtl=rtl/llr_tile.sv
for file in "$design" "$tile_rtl" model/cases.py rtl/llr_top.sv tests/cases "$sequential_liberty" "$clock_gate"; do
  [ -e "$file" ] || fail "$file is missing"
done

build_dir=${BUILD_DIR:-build/four_candidates}
threads=${NUM_THREADS:-4}
rm -rf "$build_dir"
mkdir -p "$build_dir/rtl"
export TMPDIR=/tmp

# the tiles must take the default: an instance with its own parameter would ignore the copy
if grep -Eq 'llr_tile[[:space:]]*#' rtl/llr_top.sv; then
  fail "rtl/llr_top.sv sets a parameter on llr_tile, so the default in the copy would not apply"
fi
tiles=$(grep -Ec '^[[:space:]]*llr_tile[[:space:]]+u_tile_[0-9]+' rtl/llr_top.sv)
[ "$tiles" -eq 12 ] || fail "rtl/llr_top.sv holds $tiles llr_tile instances, not 12"

copy=$build_dir/rtl/llr_tile.sv
sed -E 's/^(  parameter int CANDIDATES = )3$/\14/' "$tile_rtl" > "$copy"
changed=$(diff "$tile_rtl" "$copy" | grep -c '^>')
[ "$changed" -eq 1 ] || fail "the tile's CANDIDATES default was changed on $changed lines of the copy, not 1"
grep -q '^  parameter int CANDIDATES = 4$' "$copy" || fail "the copy does not set CANDIDATES to 4"

# expected responses with four candidates
timeout 300 python3 model/cases.py --candidates 4 --out "$build_dir/cases" > "$build_dir/cases.log" 2>&1 \
  || fail "model/cases.py --candidates 4 stopped ($build_dir/cases.log)"

# sources, runs and period from the design file
python3 - "$design" "$copy" > "$build_dir/design.txt" <<'PY' || fail "cannot read $design"
import json
import sys

design = json.load(open(sys.argv[1]))
files = [sys.argv[2] if f == "rtl/llr_tile.sv" else f for f in design["files"]]
if sys.argv[2] not in files:
    sys.exit("rtl/llr_tile.sv is not among the design's files")
print("files " + " ".join(files + design["bench"]["files"]))
print("top " + design["bench"]["top"])
print("timescale " + design["bench"]["timescale"])
print("period_ns %s" % design["clocks"][0]["period_ns"])
for plusargs in design["bench"]["plusargs"]:
    print("run " + plusargs)
PY
read -r -a files <<< "$(sed -n 's/^files //p' "$build_dir/design.txt")"
top=$(sed -n 's/^top //p' "$build_dir/design.txt")
timescale=$(sed -n 's/^timescale //p' "$build_dir/design.txt")
period_ns=$(sed -n 's/^period_ns //p' "$build_dir/design.txt")
mapfile -t runs < <(sed -n 's/^run //p' "$build_dir/design.txt")
[ "${#runs[@]}" -gt 0 ] || fail "$design names no bench run"

for run in "${runs[@]}"; do
  name=${run#+test=}
  for kind in length core_in core_out apb_in apb_out; do
    [ -f "$build_dir/cases/$name.$kind.hex" ] || fail "the model wrote no $name.$kind.hex"
  done
done

# how many expected output lines four candidates change against the committed three-candidate set
differing=0
for file in "$build_dir"/cases/*.core_out.hex; do
  count=$(diff "tests/cases/$(basename "$file")" "$file" | grep -c '^>')
  differing=$((differing + count))
done
echo "note: $differing expected core output lines differ from the three-candidate cases"

timeout 300 yosys -q -l "$build_dir/sequential_cells.log" \
  -p "read_liberty -ignore_miss_func $sequential_liberty; write_verilog -noattr $build_dir/sequential_cells.v" \
  > /dev/null 2>&1 || fail "no sequential cell models from $sequential_liberty ($build_dir/sequential_cells.log)"

timeout 900 verilator --binary --timing -Wno-fatal -j "$threads" --timescale "$timescale" \
  --top-module "$top" -Mdir "$build_dir/obj" "${files[@]}" \
  "$build_dir/sequential_cells.v" "$clock_gate" > "$build_dir/verilator.log" 2>&1 \
  || fail "Verilator could not build the bench ($build_dir/verilator.log)"
binary=$build_dir/obj/V$top
[ -x "$binary" ] || fail "Verilator wrote no $binary"

passed=0
failed=0
for run in "${runs[@]}"; do
  name=${run#+test=}
  log=$build_dir/$name.log
  # shellcheck disable=SC2086
  timeout 120 "$binary" $run "+cases=$build_dir/cases" "+period_ns=$period_ns" > "$log" 2>&1
  status=$?
  # the bench's last line, ahead of the report that Verilator prints after $finish ("- " lines)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -Eq 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "PASS $name: $(grep '^SUMMARY' "$log" | sed 's/^SUMMARY [^:]*: //')"
    passed=$((passed + 1))
  else
    echo "FAIL $name (status $status, $log): $(grep -m 3 -E 'BENCH FAIL|%Error|mismatch|Assertion' "$log" | tr '\n' ' ')"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$passed" -eq "${#runs[@]}" ] && [ "$failed" -eq 0 ]
