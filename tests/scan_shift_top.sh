#!/usr/bin/env bash
# Scan shift through the top chains
#
# Usage: tests/scan_shift_top.sh TOP_DESIGN TOP_CHAINS SLICE_NETLIST SLICE_CHAINS WORK_FOLDER
# TOP_DESIGN is the routed top's netlist, or its database (.odb), which is written out as a netlist
# after the script named in MUTATION has damaged it.

set -u
top_design=$1
top_chains=$2
slice_netlist=$3
slice_chains=$4
work=$5
time_limit=${SCAN_TIME_LIMIT:-1200}
mkdir -p "$work"
rm -f "$work/sim.log"

fail() {
    echo "scan_shift_top: $1"
    echo "scan_shift_top: FAILED"
    exit 1
}

# Check the inputs
for file in "$top_design" "$top_chains" "$slice_netlist" "$slice_chains"; do
    [ -s "$file" ] || fail "missing input $file"
done

# Take the top netlist, or write it from the database
case "$top_design" in
    *.odb)
        : "${LAYOUT_TOOL:?LAYOUT_TOOL must name the layout tool, as the Makefile sets it}"
        echo "scan_shift_top: writing the netlist of $(basename "$top_design")"
        DB_FILE="$top_design" NETLIST_FILE="$work/xcor_top.v" CHAIN_FILE="$top_chains" MUTATION="${MUTATION:-}" \
            $LAYOUT_TOOL -exit flow/xcor_top/save_netlist.tcl > "$work/netlist.log" 2>&1 \
            || { tail -5 "$work/netlist.log"; fail "the netlist could not be written"; }
        grep -h "^save_netlist: applying\|^$(basename "${MUTATION:-none}" .tcl):" "$work/netlist.log"
        top_netlist=$work/xcor_top.v
        ;;
    *)
        [ -z "${MUTATION:-}" ] || fail "MUTATION needs the top database, not a netlist"
        top_netlist=$top_design
        ;;
esac

# Add up each chain: top flops, then the slice chain it enters
# Lockup latches are transparent for half a period and add no shift.
lengths=()
for chain in 0 1 2 3 4 5 6 7; do
    top_length= slice= port=
    read -r top_length slice port < <(awk -v chain=$chain \
        '$1 == "chain" && $2 == chain && $3 == "top" && $5 == "slice" {print $4, $6, $7}' "$top_chains")
    top_flops=$(awk -v chain=$chain '$1 == "chain" {current = $2} $1 == "flop" && current == chain {count++}
        END {print count + 0}' "$top_chains")
    slice_chain=$(echo "${port:-}" | sed -n 's/^scan_in\[\([01]\)\]$/\1/p')
    if [[ ! "${top_length:-}" =~ ^[0-9]+$ ]] || [ -z "$slice_chain" ]; then
        fail "no top length or slice port for chain $chain in $top_chains"
    fi
    [ "$top_flops" = "$top_length" ] \
        || fail "chain $chain lists $top_flops top flops but its header says $top_length"
    [ "$slice" = "u_slice$((chain / 2))" ] && [ "$slice_chain" = $((chain % 2)) ] \
        || fail "chain $chain enters $slice $port, not u_slice$((chain / 2)) scan_in[$((chain % 2))]"
    slice_length=$(awk -v chain=$slice_chain '$1 == "chain" && $2 == chain && $3 == "length" {print $4}' \
        "$slice_chains")
    [[ "${slice_length:-}" =~ ^[0-9]+$ ]] || fail "no length for slice chain $slice_chain in $slice_chains"
    lengths+=($((top_length + slice_length)))
    echo "scan_shift_top: chain $chain has $top_length top flops and $slice_length in $slice $port," \
        "$((top_length + slice_length)) in all"
done

# List the sources: testbench, netlists, cell and memory models
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cat > "$work/files.f" <<LIST
tests/scan_shift_top_tb.sv
$top_netlist
$slice_netlist
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
LIST

# Shift through all eight chains
parameters=""
for chain in 0 1 2 3 4 5 6 7; do
    parameters+="LENGTH$chain=${lengths[$chain]} "
done
echo "scan_shift_top: simulating eight chains at 25 MHz, at most $time_limit s"
start=$(date +%s)
timeout "$time_limit" ${SIMULATOR:-tools/simulate_netlist.sh} "$work/files.f" scan_shift_top_tb "$parameters" \
    "$work/sim.log"
status=$?
echo "scan_shift_top: simulation ended with status $status after $(($(date +%s) - start)) s"
[ -f "$work/sim.log" ] && grep -h "scan_shift_top" "$work/sim.log"

# Judge the run
# A crash or a time-out leaves chains without a PASS line and fails the run.
[ $status -ne 124 ] || fail "the simulation ran past $time_limit s"
passes=0
for chain in 0 1 2 3 4 5 6 7; do
    grep -q "scan_shift_top: chain $chain PASS, length ${lengths[$chain]}," "$work/sim.log" 2>/dev/null \
        && passes=$((passes + 1))
done
if [ $status -ne 0 ] || [ $passes -ne 8 ]; then
    [ -f "$work/sim.log" ] && grep -v "scan_shift_top" "$work/sim.log" | grep -i "error\|fatal" | head -5
    fail "$((8 - passes)) chains without a PASS line, simulator status $status"
fi
echo "scan_shift_top: PASSED"
