#!/usr/bin/env bash
# Slice flow gates, clock check and scan shift against damaged inputs
#
# Each case must make its check fail with the expected finding, and the same check must pass on the
# undamaged input first; otherwise the case proves nothing.

set -u
results=build/xcor_slice/orfs/results/ihp-sg13g2/xcor_slice/base
work=build/xcor_slice/cases
layout_tool=${LAYOUT_TOOL:?LAYOUT_TOOL must name the layout tool, as the Makefile sets it}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
slow_libs="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib"
failures=0
mkdir -p "$work"

# Run one case and its clean twin
# $1 name, $2 expected finding, $3 log stem, then the command with MUTATION in its environment
run_case() {
    local name=$1 expected=$2 stem=$3
    shift 3
    if ! MUTATION= "$@" > "$work/$stem.clean.log" 2>&1; then
        echo "slice_cases: $name: the clean input fails, so the case proves nothing"
        tail -3 "$work/$stem.clean.log"
        failures=$((failures + 1))
        return
    fi
    if MUTATION=tests/cases/$name "$@" > "$work/$stem.log" 2>&1; then
        echo "slice_cases: $name NOT caught"
        failures=$((failures + 1))
    elif grep -q -E "$expected" "$work/$stem.log"; then
        echo "slice_cases: $name caught ($(grep -m1 -o -E "$expected" "$work/$stem.log"))"
    else
        echo "slice_cases: $name failed without the expected finding"
        tail -3 "$work/$stem.log"
        failures=$((failures + 1))
    fi
}

# Unconnected supply, judged where the grid is built
echo "slice_cases: supply check on the floorplan"
run_case gates/supply_cut.tcl "PSM-[0-9]+|not connected|unconnected" supply_cut \
    env DB_FILE=$results/2_floorplan.odb CHECK=flow/xcor_slice/check_supplies.tcl \
    $layout_tool -exit tests/gate_check.tcl

# Illegal macro, judged after legalization
echo "slice_cases: placement check on the placed slice"
run_case gates/macro_overlap.tcl "DPL-0033|overlaps" macro_overlap \
    env DB_FILE=$results/3_place.odb CHECK=flow/xcor_slice/check_placed.tcl \
    $layout_tool -exit tests/gate_check.tcl

# Late clk_acc branch
echo "slice_cases: clock check on the tree"
run_case clock/late_acc_branch.tcl "skew .* FAIL" late_acc_branch \
    env DB_FILE=$results/4_cts.odb LIB_FILES="$slow_libs" SDC_FILE=constraints/xcor_slice.sdc \
    LATENCY_LIMIT=5.1 SKEW_LIMIT=0.7 REPORT_FILE=$work/late_acc_branch.rpt \
    $layout_tool -threads 4 -exit flow/clock_report.tcl

# Plain buffer in the reset tree
echo "slice_cases: reset tree check on the placed slice"
run_case reset/chain_buffer.tcl "outside the tree" chain_buffer \
    env DB_FILE=$results/3_place.odb CHECK=flow/check_reset_tree.tcl \
    $layout_tool -exit tests/gate_check.tcl

# Cut scan chain
echo "slice_cases: scan shift through a cut chain"
if MUTATION=tests/cases/scan/cut_link.tcl EXPECT_FAIL=1 LAYOUT_TOOL=$layout_tool \
    tests/scan_shift.sh $results/3_place.odb $results/scan_chains.txt $work/cut_link > $work/cut_link.log 2>&1; then
    echo "slice_cases: scan/cut_link.tcl caught ($(grep -m1 -o 'chain 0 FAILED.*' $work/cut_link/sim.log))"
else
    echo "slice_cases: scan/cut_link.tcl NOT caught"
    tail -5 "$work/cut_link.log"
    failures=$((failures + 1))
fi

if [ $failures -gt 0 ]; then
    echo "slice_cases: $failures cases not caught"
    exit 1
fi
echo "slice_cases: 5 passed, 0 failed"
