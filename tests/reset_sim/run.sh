#!/usr/bin/env bash
set -u -o pipefail

cd "$(dirname "$0")/../.."

passed=0
failed=0

fail() {
  echo "FAIL $1"
  failed=$((failed + 1))
  echo "$passed passed, $failed failed"
  exit 1
}

# tools and inputs
for tool in iverilog vvp yosys timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done

[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
kit=$FLOW_HOME/platforms/asap7
cells=$kit/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
liberty=$kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
bench=tests/reset_sim/reset_tb.sv
for file in "$cells" "$liberty" "$bench"; do
  [ -f "$file" ] || fail "$file is missing"
done

rtl_dir=${RTL_DIR:-rtl}
rtl_files=("$rtl_dir"/*.sv)
[ -f "${rtl_files[0]}" ] || fail "no RTL in $rtl_dir"

build_dir=${BUILD_DIR:-build/reset_sim}
mkdir -p "$build_dir"
export TMPDIR=/tmp

# RTL as written
timeout 60 iverilog -g2012 -s reset_tb -o "$build_dir/reset_tb.vvp" \
  "$bench" "${rtl_files[@]}" "$cells" > "$build_dir/iverilog_rtl.log" 2>&1
status=$?

# Icarus 13 cannot elaborate some array indexes built from loop variables in the RTL. The RTL is
# then elaborated by Yosys and written back as plain Verilog, unmapped and with no register
# initialized. Every if and every register enable becomes a ?: mux there, so an unknown condition
# gives X wherever the branches differ, where RTL simulation would take the else branch or hold
# the register. A case on an unknown selector still takes its default, and an array read at an
# unknown index still gives X.
if [ $status -eq 0 ]; then
  echo "note: simulating the RTL as written"
else
  errors=$(grep -c ': error:' "$build_dir/iverilog_rtl.log")
  echo "note: iverilog cannot read the RTL as written ($errors errors, $build_dir/iverilog_rtl.log), so its Yosys conversion is simulated"

  timeout 60 yosys -q -l "$build_dir/convert.log" -p "
    read_liberty -lib $liberty
    read_slang --top llr_top --keep-hierarchy --no-implicit-memories ${rtl_files[*]}
    hierarchy -check -top llr_top
    proc
    opt_clean
    write_verilog -noattr $build_dir/llr_top.v
  " > /dev/null 2>&1
  status=$?
  [ $status -eq 0 ] || fail "Yosys could not convert the RTL (status $status, $build_dir/convert.log)"

  timeout 60 iverilog -g2012 -s reset_tb -o "$build_dir/reset_tb.vvp" \
    "$bench" "$build_dir/llr_top.v" "$cells" > "$build_dir/iverilog_converted.log" 2>&1
  status=$?
  [ $status -eq 0 ] || fail "iverilog could not compile the converted RTL (status $status, $build_dir/iverilog_converted.log)"
fi

# simulation
log=$build_dir/reset_tb.log
timeout 90 vvp -n "$build_dir/reset_tb.vvp" > "$log" 2>&1
status=$?
[ $status -ne 124 ] || fail "the simulation timed out after 90 s ($log)"
[ $status -eq 0 ] || fail "vvp stopped with status $status ($log)"
grep -q '^reset_tb finished' "$log" || fail "the bench did not reach its end ($log)"

grep -E '^(PASS|FAIL|note:) ' "$log"
passed=$(grep -c '^PASS ' "$log")
failed=$(grep -c '^FAIL ' "$log")
[ $((passed + failed)) -gt 0 ] || fail "the bench reported no checks ($log)"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
