#!/bin/bash
# front-end unit bench: random traffic and isolated worst-case candidates
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/front}
mkdir -p "$work"

verilator --binary --timing -j 8 -Wno-fatal -Wno-WIDTH -Wno-UNUSEDPARAM --top-module front_tb \
  -Mdir "$work/obj" -o front_tb \
  "$root/tb/unit/icg_model.sv" "$root/rtl/clock_gate.sv" \
  "$root/rtl/nr_tables_pkg.sv" "$root/rtl/llr_ingress.sv" "$root/rtl/derate_matcher.sv" \
  "$root/rtl/infoset_gen.sv" "$root/tb/unit/front_tb.sv" > "$work/build.log"

status=0
for seed in 1 2 3; do
  python3 "$root/tb/unit/front_vectors.py" "$work/random$seed" --seed "$seed" --candidates 200
  python3 "$root/tb/unit/front_vectors.py" "$work/isolated$seed" --seed "$seed" --candidates 200 --isolated
  for set in random$seed isolated$seed; do
    "$work/obj/front_tb" +vectors="$work/$set/front" +verilator+seed+$seed | tee "$work/$set.log" | grep -E "^(PASS|FAIL)"
    grep -q "^PASS" "$work/$set.log" || status=1
  done
done
exit $status
