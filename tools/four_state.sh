#!/usr/bin/env bash
# Four-state simulation of the top after reset
#
# Usage: tools/four_state.sh WORK "RTL files"
# Runs the design from an all-unknown start with the kit's cell and memory models.

set -euo pipefail
work=$1
rtl=$2
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"
{
    for file in $rtl; do
        realpath "$file"
    done
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    realpath tests/four_state_tb.sv
} > "$work/files.f"
status=0
poppy sim -f "$work/files.f" -DFUNCTIONAL -nospecify --top four_state_tb --seed 1 --threads 4 --build-threads 4 \
    > "$work/sim.log" 2>&1 || status=$?
grep "four_state:" "$work/sim.log" || true
if [ "$status" -ne 0 ] || ! grep -q "four_state: 1 passed, 0 failed" "$work/sim.log"; then
    grep -iv "warning" "$work/sim.log" | tail -5
    echo "four_state: FAILED"
    exit 1
fi
