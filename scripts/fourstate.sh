#!/usr/bin/env bash
set -uo pipefail

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

netlist=${1:-}
work=${2:-build/checks/fourstate}
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
sram_model=rtl/models/fakeram_256x64.v
bench=tests/fourstate_tb.sv

# INPUTS
[ -n "$netlist" ] || fail "no netlist given (scripts/fourstate.sh NETLIST [WORK_DIR])"
for file in "$netlist" "$sram_model" "$bench" tests/cases/rand_0012.hex; do
  [ -s "$file" ] || fail "missing $file"
done
ls "$cell_dir"/asap7sc7p5t_*_RVT_*.v "$cell_dir/empty.v" > /dev/null 2>&1 || fail "no ASAP7 cell models in $cell_dir"
command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog or vvp is not on PATH"
mkdir -p "$work" || fail "cannot create $work"

# CELL MODELS
# The kit ships RVT models only, so the LVT and SLVT names are made from them.
# Flop and latch outputs get 10 ps so that a flop behind clock gates or
# buffers, whose edge arrives some delta cycles late in this zero-delay run,
# still samples the old value of its neighbours.
cells=$work/asap7_cells.v
: > "$cells"
for model in "$cell_dir"/asap7sc7p5t_*_RVT_*.v "$cell_dir/empty.v"; do
  for flavour in R L SL; do
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/' "$model" >> "$cells" \
      || fail "cannot convert $model"
  done
done
grep -q 'buf #0.01' "$cells" || fail "no flop output found to delay in the cell models"

# COMPILE
# Icarus cannot time edge paths with ifnone; those lines only warn.
iverilog -g2012 -s fourstate_tb -o "$work/fourstate.vvp" "$bench" "$netlist" "$sram_model" "$cells" \
  > "$work/compile.log" 2>&1
status=$?
grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" | grep . > "$work/compile_errors.log"
if [ $status -ne 0 ] || [ ! -s "$work/fourstate.vvp" ]; then
  head -n 20 "$work/compile_errors.log"
  fail "iverilog stopped with status $status, see $work/compile.log"
fi

# RUN
echo "netlist $netlist"
timeout 1800 vvp -n "$work/fourstate.vvp" > "$work/fourstate.log" 2>&1
status=$?
grep 'FOURSTATE' "$work/fourstate.log" | head -n 25
result=$(grep -E '^FOURSTATE (PASS|FAIL)' "$work/fourstate.log" | tail -n 1)
if [ $status -ne 0 ]; then
  fail "vvp stopped with status $status, see $work/fourstate.log"
fi
case "$result" in
  "FOURSTATE PASS"*)
    if grep -q 'FOURSTATE FAIL' "$work/fourstate.log"; then
      fail "failure lines before the pass line, see $work/fourstate.log"
    fi
    ;;
  "FOURSTATE FAIL"*)
    exit 1
    ;;
  *)
    fail "no result line in $work/fourstate.log"
    ;;
esac
