#!/usr/bin/env bash
# Register load rates on the workload

set -uo pipefail
work=$1
sources=$2
test=$3
shift 3
plusargs=("$@")
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rm -rf "$work"
mkdir -p "$work"

# Add the kit's models last to keep the 1ns/1ps timescale
models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)

# Build the bench with the monitor bound in
echo "load-rate: building xcor_tb with tests/load_rate.sv"
if ! poppy verilate --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal \
        --x-initial unique --x-assign unique -j "${THREADS:-4}" \
        --Mdir "$work/obj" --top-module xcor_tb -o bench $sources "${models[@]}" > "$work/build.log" 2>&1; then
    grep -E '%Error' "$work/build.log" | head -10
    echo "load-rate: FAILED (build)"
    exit 1
fi

# Run the test
echo "load-rate: running +test=$test ${plusargs[*]}"
if ! "$work/obj/bench" +test="$test" "${plusargs[@]}" > "$work/run.log" 2>&1; then
    tail -5 "$work/run.log"
    echo "load-rate: FAILED (run)"
    exit 1
fi
grep '^load-rate: [0-9]* core edges' "$work/run.log" | tail -1
if ! grep -q '^BENCH PASS' "$work/run.log"; then
    grep -m 3 -E 'BENCH|Error' "$work/run.log"
    echo "load-rate: FAILED (the bench did not pass)"
    exit 1
fi

# Keep the table
grep -P '^load-rate: \S+\t' "$work/run.log" | sed 's/^load-rate: //' > "$work/rates.tsv"
rows=$(($(wc -l < "$work/rates.tsv") - 1))
if [ "$rows" -lt 1 ]; then
    echo "load-rate: FAILED (no table in the run's log)"
    exit 1
fi
column -t -s $'\t' "$work/rates.tsv"
echo "load-rate: $rows groups written to $work/rates.tsv"
