#!/usr/bin/env bash
# Floorplan check against damaged inputs
#
# Usage: tests/floorplan_cases.sh LEVEL DEF CONFIG_MK "LEF files"
# Each case must make the check fail with its own finding; a clean pass or a crash fails this script.

set -u
level=$1
def=$2
config=$3
lefs=$4
cases=tests/cases/floorplan
failures=0

# Run the check once
run_check() {
    LEF_FILES="$lefs" DEF_FILE="$def" LEVEL="$level" CONFIG_MK="$1" UTIL_RANGE="$2" MUTATION="$3" \
        openroad -exit flow/check_floorplan.tcl 2>&1
}

# Expect one finding
expect_finding() {
    local name=$1 expected=$2 output=$3 status=$4
    if [ "$status" -eq 1 ] && grep -q "check_floorplan: FAIL .*$expected" <<<"$output"; then
        echo "floorplan_cases: $name caught ($expected)"
    else
        echo "floorplan_cases: $name NOT caught (exit $status)"
        grep "check_floorplan\|Error" <<<"$output" | tail -5
        failures=$((failures + 1))
    fi
}

# Check the clean input first
output=$(run_check "$config" "0 100" "")
status=$?
if [ "$status" -ne 0 ]; then
    echo "floorplan_cases: the clean design fails the check, so the cases prove nothing"
    echo "$output" | grep check_floorplan | tail -5
    exit 1
fi
echo "floorplan_cases: clean design passes"

# Damage the design
output=$(run_check "$config" "0 100" "$cases/macro_turned.tcl")
expect_finding macro_turned "only R0 and MX are allowed" "$output" $?

output=$(run_check "$config" "0 100" "$cases/pin_wrong_side.tcl")
expect_finding pin_wrong_side "the floorplan puts it north" "$output" $?

output=$(run_check "$config" "0 100" "$cases/cell_in_keepout.tcl")
expect_finding cell_in_keepout "within 10 um of a macro" "$output" $?

output=$(run_check "$config" "0 100" "$cases/spares_east_only.tcl")
expect_finding spares_east_only "band 0 holds no spare group" "$output" $?

# Damage the settings
output=$(run_check "$cases/routing_layer.mk" "0 100" "")
expect_finding routing_layer "MAX_ROUTING_LAYER is not Metal5" "$output" $?

output=$(run_check "$config" "99 100" "")
expect_finding utilization "utilization .* outside" "$output" $?

if [ "$failures" -gt 0 ]; then
    echo "floorplan_cases: $failures cases not caught"
    exit 1
fi
echo "floorplan_cases: 6 passed, 0 failed"
