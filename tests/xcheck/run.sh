#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : four-state Icarus run of vbw_top after reset
# ----------------------------------------------------------------------------

set -u -o pipefail

cd "$(dirname "$0")/../.."

# A damaged copy of the RTL can be given as the root of the design.json paths
rtl_root=${1:-.}
out_dir=${2:-build/xcheck}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "xcheck: FAIL $*"
  exit 1
}

mkdir -p "$out_dir" || fail "cannot create $out_dir"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

for tool in iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

rtl_files=()
for file in $(sed -n '/^  "files": \[/,/^  \]/s/^ *"\([^"]*\)",\{0,1\}$/\1/p' design.json); do
  [ -f "$rtl_root/$file" ] || fail "missing RTL file $rtl_root/$file"
  rtl_files+=("$rtl_root/$file")
done
[ ${#rtl_files[@]} -gt 0 ] || fail "no RTL files in design.json"

# ----------------------------------------------------------------------------
# Macro models
# ----------------------------------------------------------------------------

# The kit models are copied with two changes. Their specify blocks do not
# parse in Icarus, and their write ORs the new word into the old one, which
# leaves every zero bit of a first write unknown in uninitialised memory.
macro_models=()
for macro in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
  source_model=$FLOW_HOME/platforms/asap7/verilog/$macro.v
  [ -f "$source_model" ] || fail "missing kit model $source_model"
  sed -e '/^ *specify/,/^ *endspecify/d' \
      -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      "$source_model" > "$out_dir/$macro.v"
  grep -q 'mem\[addr_in\] <= wd_in;' "$out_dir/$macro.v" || fail "write not found in $source_model"
  macro_models+=("$out_dir/$macro.v")
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

rm -f "$out_dir/xcheck.vvp" "$out_dir/compile.log" "$out_dir/run.log"

timeout 60 iverilog -g2012 -s vbw_xcheck_tb -o "$out_dir/xcheck.vvp" \
  tests/models/ICGx1_ASAP7_75t_R.v \
  "${macro_models[@]}" \
  "${rtl_files[@]}" \
  tests/xcheck/vbw_xcheck_tb.sv > "$out_dir/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f "$out_dir/xcheck.vvp" ]; then
  grep -v 'sorry: constant selects' "$out_dir/compile.log" | tail -20
  fail "compile error, status $status, see $out_dir/compile.log"
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

timeout 90 vvp -n "$out_dir/xcheck.vvp" > "$out_dir/run.log" 2>&1
status=$?

grep '^xcheck: [0-9]' "$out_dir/run.log"
corrupted=$(grep -c '^warning: ce_in=1' "$out_dir/run.log")
if [ "$corrupted" -ne 0 ]; then
  echo "xcheck: note $corrupted macro accesses with an unknown address or write enable"
fi

first_fail=$(grep -m 1 '^xcheck: FAIL' "$out_dir/run.log")
if [ -n "$first_fail" ]; then
  echo "$first_fail"
  exit 1
fi
[ $status -eq 124 ] && fail "time-out, see $out_dir/run.log"
[ $status -ne 0 ] && fail "vvp status $status, see $out_dir/run.log"
if grep -q -E '^(ERROR|FATAL|Error|VVP error)' "$out_dir/run.log"; then
  grep -m 3 -A 1 -E '^(ERROR|FATAL|Error|VVP error)' "$out_dir/run.log"
  fail "run error, see $out_dir/run.log"
fi
grep -q '^xcheck: end of run' "$out_dir/run.log" || fail "simulation did not reach its end, see $out_dir/run.log"

echo "xcheck: PASS"
