#!/usr/bin/env bash
# Scan shift through the slice chains
#
# Usage: tests/scan_shift.sh DATABASE CHAIN_LIST WORK_FOLDER
# MUTATION may name a script that damages the database before the netlist is written, and
# EXPECT_FAIL=1 turns the verdict round for such a case.

set -u
database=$1
chains=$2
work=$3
expect_fail=${EXPECT_FAIL:-0}
: "${LAYOUT_TOOL:?LAYOUT_TOOL must name the layout tool, as the Makefile sets it}"
mkdir -p "$work"

# Write the scan-inserted netlist
echo "scan_shift: writing the netlist of $(basename "$database")"
if ! DB_FILE="$database" NETLIST_FILE="$work/xcor_slice.v" CHAIN_FILE="$chains" MUTATION="${MUTATION:-}" \
    $LAYOUT_TOOL -exit flow/xcor_slice/save_netlist.tcl > "$work/netlist.log" 2>&1; then
    echo "scan_shift: the netlist could not be written"
    tail -5 "$work/netlist.log"
    exit 1
fi
grep -h "cut_link\|applying" "$work/netlist.log"

# Read the chain lengths
length0=$(awk '$1 == "chain" && $2 == 0 {print $4}' "$chains")
length1=$(awk '$1 == "chain" && $2 == 1 {print $4}' "$chains")
if [ -z "$length0" ] || [ -z "$length1" ]; then
    echo "scan_shift: no chain lengths in $chains"
    exit 1
fi

# List the sources: testbench, netlist, cell and memory models
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cat > "$work/files.f" <<LIST
tests/scan_shift_tb.sv
$work/xcor_slice.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
LIST

# Shift through both chains
echo "scan_shift: simulating chains of $length0 and $length1 flops at 25 MHz"
${SIMULATOR:-tools/simulate_netlist.sh} "$work/files.f" scan_shift_tb "LENGTH0=$length0 LENGTH1=$length1" "$work/sim.log"
status=$?
grep -h "scan_shift" "$work/sim.log"

# Judge the run
if [ "$expect_fail" = 1 ]; then
    if [ $status -ne 0 ] && grep -q "FAILED" "$work/sim.log"; then
        echo "scan_shift: the damaged chain is caught"
        exit 0
    fi
    echo "scan_shift: the damaged chain is NOT caught"
    exit 1
fi
if [ $status -ne 0 ] || ! grep -q "chain 1 passed" "$work/sim.log" || ! grep -q "chain 0 passed" "$work/sim.log"; then
    echo "scan_shift: FAILED"
    tail -5 "$work/sim.log"
    exit 1
fi
echo "scan_shift: PASSED"
