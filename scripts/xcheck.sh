#!/usr/bin/env bash
# Unknown-state check after reset

set -uo pipefail

rtl_dir=rtl
netlists=()
work=build/dft/xcheck

fail() {
  echo "xcheck: $*"
  echo "xcheck: FAIL"
  exit 1
}

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_dir=$2; shift 2 ;;
    --netlist) netlists+=("$2"); shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) fail "unknown argument $1 (use --rtl DIR, --netlist FILE, --work DIR)" ;;
  esac
done

# Check the tools and the kit
for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
gate_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$gate_model" ] || fail "$gate_model is missing"
[ -f tb/xcheck_tb.v ] || fail "tb/xcheck_tb.v is missing"
mkdir -p "$work"

# Collect the macro models
macros=(macros/*.v)
[ -f "${macros[0]}" ] || fail "no macro models in macros/"

# Collect the design, from the RTL list or the netlists
if [ ${#netlists[@]} -eq 0 ]; then
  [ -f designs/agu.json ] || fail "designs/agu.json is missing"
  mapfile -t sources < <(python3 -c '
import json
for name in json.load(open("designs/agu.json"))["files"]:
    print(name)
') || fail "cannot read the file list of designs/agu.json"
  [ ${#sources[@]} -gt 0 ] || fail "designs/agu.json lists no files"
  for index in "${!sources[@]}"; do
    sources[$index]=${sources[$index]/#rtl\//$rtl_dir/}
    [ -f "${sources[$index]}" ] || fail "${sources[$index]} is missing"
  done
  models=("$gate_model")
  echo "xcheck: RTL from $rtl_dir, ${#sources[@]} files in the order of designs/agu.json"
else
  for netlist in "${netlists[@]}"; do
    [ -f "$netlist" ] || fail "$netlist is missing"
  done
  sources=("${netlists[@]}")
  model_args=()
  for macro in "${macros[@]}"; do
    model_args+=(--model "$macro")
  done
  python3 scripts/scan_shift_sim.py --top agu --models-only "$work/cells.v" --work "$work" \
    "${model_args[@]}" "${netlists[@]}" || fail "cannot model the netlists' cells"
  models=("$work/cells.v")
  echo "xcheck: netlists ${netlists[*]}"
fi

# Compile
echo "xcheck: compiling with iverilog"
iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb tb/xcheck_tb.v "${sources[@]}" "${macros[@]}" "${models[@]}" \
  2> "$work/iverilog.log"
status=$?
grep -v "sorry: ifnone with an edge-sensitive path" "$work/iverilog.log" | head -20
[ $status -eq 0 ] || fail "iverilog failed"

# Run and judge the last line
echo "xcheck: running"
vvp -n "$work/xcheck.vvp" | tee "$work/xcheck.log" | grep -v '^VCD\|\$finish called'
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "vvp failed"
verdict=$(grep '^xcheck: \(PASS\|FAIL\)' "$work/xcheck.log" | tail -1)
case "$verdict" in
  "xcheck: PASS") exit 0 ;;
  "xcheck: FAIL") exit 1 ;;
  *) fail "the bench ended without a verdict" ;;
esac
