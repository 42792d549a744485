#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh : slice record write latency, Icarus run of vbw_top
# ----------------------------------------------------------------------------

set -u -o pipefail

cd "$(dirname "$0")/../.."

# A damaged copy of the RTL can be given as the root of the design.json paths
rtl_root=${1:-.}
out_dir=${2:-build/latency}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "latency: FAIL $*"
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

# The kit models are copied without their specify blocks, which Icarus does
# not parse, and with a plain write in place of the kit's OR into the old word.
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

rm -f "$out_dir/latency.vvp" "$out_dir/compile.log" "$out_dir/run.log"

timeout 120 iverilog -g2012 -s vbw_latency_tb -o "$out_dir/latency.vvp" \
  tests/models/ICGx1_ASAP7_75t_R.v \
  "${macro_models[@]}" \
  "${rtl_files[@]}" \
  tests/latency/vbw_latency_observer.sv \
  tests/latency/vbw_latency_tb.sv > "$out_dir/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -f "$out_dir/latency.vvp" ]; then
  grep -v 'sorry: constant selects' "$out_dir/compile.log" | tail -20
  fail "compile error, status $status, see $out_dir/compile.log"
fi

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

timeout 300 vvp -n "$out_dir/latency.vvp" > "$out_dir/run.log" 2>&1
status=$?

grep '^latency: ' "$out_dir/run.log" | grep -v -e '^latency: end of run' -e '^latency: PASS'
[ $status -eq 124 ] && fail "time-out, see $out_dir/run.log"
[ $status -ne 0 ] && fail "vvp status $status, see $out_dir/run.log"
# A failed RTL assertion prints ERROR in Icarus
if grep -q -E '^(ERROR|FATAL|Error|VVP error)' "$out_dir/run.log"; then
  grep -m 3 -A 1 -E '^(ERROR|FATAL|Error|VVP error)' "$out_dir/run.log"
  fail "run error, see $out_dir/run.log"
fi
grep -q '^latency: end of run' "$out_dir/run.log" || fail "simulation did not reach its end, see $out_dir/run.log"
grep -q '^latency: FAIL' "$out_dir/run.log" && exit 1
grep -q '^latency: PASS$' "$out_dir/run.log" || fail "no verdict in $out_dir/run.log"

echo "latency: PASS"
