#!/bin/bash
# four_state.sh NETLIST WORK BEATS CANDIDATE: outputs known after reset, in a four-state simulation
netlist=$1
work=$2
root=$(cd "$(dirname "$0")/.." && pwd)

fail() {
  echo "FAIL  four_state/outputs: $1"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist at $netlist"
[ -f "$3" ] || fail "no vectors at $3"
command -v iverilog > /dev/null || fail "iverilog is not installed"
mkdir -p "$work"
python3 "$root/checks/cell_models.py" "$FLOW_HOME/platforms/asap7/verilog/stdcell" > "$work/cells.v" || fail "no cell models from the kit"

iverilog -g2012 -o "$work/four_state.vvp" "$root/checks/four_state_tb.sv" "$netlist" "$work/cells.v" \
  "$root/models/fakeregfile_128x64.v" "$root/models/fakeregfile_64x64.v" > "$work/compile.log" 2>&1 ||
  fail "iverilog rejects the netlist (see $work/compile.log)"
vvp -n "$work/four_state.vvp" +beats="$3" +candidate="$4" > "$work/run.log" 2>&1
grep -E "^(PASS|FAIL)" "$work/run.log"
grep -q "^PASS  four_state" "$work/run.log" && exit 0
grep -q "^FAIL  four_state" "$work/run.log" || fail "the simulation ended early (see $work/run.log)"
exit 1
