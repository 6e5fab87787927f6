#!/bin/sh
# build and run the decoder-core unit bench: run_core.sh COUNT SEED [E list or all] [random, noise, review or checkpoint]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/core
mkdir -p "$work"
"${PYTHON:-python3}" "$root/tb/unit/core_vectors.py" "$1" "$2" "${3:-all}" "${4:-random}" > "$work/vectors_$2.txt"
if [ ! -x "$work/obj/Vcore_tb" ] || [ -n "$REBUILD" ]; then
  verilator --binary --build-jobs ${JOBS:-3} --timing --assert -Wno-fatal -Wno-lint -Wno-style -O2 \
    --top-module core_tb -Mdir "$work/obj" \
    "$root/tb/unit/icg_model.sv" "$root/models/fakeregfile_128x64.v" "$root/models/fakeregfile_64x64.v" "$root/rtl/clock_gate.sv" \
    "$root/rtl/sram_1r1w_128x64.sv" "$root/rtl/sram_1r1w_64x64.sv" \
    "$root/rtl/fg_unit.sv" "$root/rtl/path_unit.sv" "$root/rtl/tree_sequencer.sv" \
    "$root/rtl/metric_sorter.sv" "$root/rtl/partial_sum_array.sv" "$root/rtl/info_bit_store.sv" \
    "$root/rtl/pointer_table.sv" "$root/rtl/read_crossbar.sv" "$root/rtl/plan_queue.sv" "$root/tb/unit/core_tb.sv" > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; exit 1; }
fi
"$work/obj/Vcore_tb" +vectors="$work/vectors_$2.txt" $DEBUG
