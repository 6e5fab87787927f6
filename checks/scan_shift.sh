#!/bin/bash
# scan_shift.sh NETLIST WORK: shift a pattern through every scan chain of a stitched netlist
netlist=$1
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "FAIL  scan/shift: $1"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist at $netlist"
command -v iverilog > /dev/null || fail "iverilog is not installed"
mkdir -p "$work"
python3 "$root/checks/cell_models.py" "$FLOW_HOME/platforms/asap7/verilog/stdcell" > "$work/cells.v" || fail "no cell models from the kit"

python3 -B "$root/checks/scan_trace.py" "$netlist" "$work/chains.txt" > "$work/trace.log" 2>&1
status=$?
grep "^FAIL" "$work/trace.log"
[ $status -eq 0 ] || fail "the netlist does not parse (see $work/trace.log)"

iverilog -g2012 -o "$work/shift.vvp" "$root/checks/scan_shift_tb.sv" "$netlist" "$work/cells.v" \
  "$root/models/fakeregfile_128x64.v" "$root/models/fakeregfile_64x64.v" > "$work/compile.log" 2>&1 ||
  fail "iverilog rejects the netlist (see $work/compile.log)"
vvp -n "$work/shift.vvp" +chains="$work/chains.txt" > "$work/shift.log" 2>&1
grep -E "^(PASS|FAIL)" "$work/shift.log"
grep -q "^PASS  scan/shift" "$work/shift.log" && exit 0
grep -q "^FAIL  scan/shift" "$work/shift.log" || fail "the simulation ended early (see $work/shift.log)"
exit 1
