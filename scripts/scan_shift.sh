#!/usr/bin/env bash
set -uo pipefail

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

design=${1:-}
work=${2:-build/checks/scan_shift}
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
sram_model=rtl/models/fakeram_256x64.v
bench=tests/scan_shift_tb.sv
python=${PYTHON:-python3}

# INPUTS
[ -n "$design" ] || fail "no netlist or database given (scripts/scan_shift.sh NETLIST.v|DATABASE.odb [WORK_DIR])"
for file in "$design" "$sram_model" "$bench" scripts/scan_chains.py scripts/netlist.py; do
  [ -s "$file" ] || fail "missing $file"
done
ls "$cell_dir"/asap7sc7p5t_*_RVT_*.v "$cell_dir/empty.v" > /dev/null 2>&1 || fail "no ASAP7 cell models in $cell_dir"
command -v iverilog > /dev/null && command -v vvp > /dev/null || fail "iverilog or vvp is not on PATH"
mkdir -p "$work" || fail "cannot create $work"
echo "design $design"

# NETLIST
case "$design" in
  *.odb)
    netlist=$work/stitched.v
    rm -f "$netlist"
    echo "read_db $design" > "$work/write_netlist.tcl"
    echo "write_verilog $netlist" >> "$work/write_netlist.tcl"
    openroad -threads ${NUM_CORES:-2} -no_splash -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
    [ -s "$netlist" ] || fail "openroad wrote no netlist, see $work/write_netlist.log"
    ;;
  *.v)
    netlist=$design
    ;;
  *)
    fail "$design is neither a .v netlist nor an .odb database"
    ;;
esac

# CHAINS
$python scripts/scan_chains.py "$netlist" --models "$cell_dir"/asap7sc7p5t_*_RVT_*.v "$cell_dir/empty.v" \
  "$sram_model" --plusargs "$work/chains.args" || exit 1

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
iverilog -g2012 -s scan_shift_tb -o "$work/scan_shift.vvp" "$bench" "$netlist" "$sram_model" "$cells" \
  > "$work/compile.log" 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s "$work/scan_shift.vvp" ]; then
  grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log" | head -n 20
  fail "iverilog stopped with status $status, see $work/compile.log"
fi

# RUN
timeout 3600 vvp -n "$work/scan_shift.vvp" $(cat "$work/chains.args") > "$work/scan_shift.log" 2>&1
status=$?
grep -E '^(chain|SCAN SHIFT)' "$work/scan_shift.log" | head -n 40
result=$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$work/scan_shift.log" | tail -n 1)
[ $status -eq 0 ] || fail "vvp stopped with status $status, see $work/scan_shift.log"
case "$result" in
  "SCAN SHIFT PASS"*)
    ! grep -q 'SCAN SHIFT FAIL' "$work/scan_shift.log" || fail "failure lines before the pass line"
    ;;
  "SCAN SHIFT FAIL"*)
    exit 1
    ;;
  *)
    fail "no result line in $work/scan_shift.log"
    ;;
esac
