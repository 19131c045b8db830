#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL
#
# Usage: tools/equiv.sh TOP WORK NETLIST "RTL files" "Liberty files"
# The checker refuses paths through links and inputs in its working folder, so WORK is resolved and the
# inputs go one folder below it.

set -euo pipefail
top=$1
work=$(realpath -m "$2")
netlist=$(realpath "$3")
rtl=$(for file in $4; do realpath "$file"; done)
libs=$5
mkdir -p "$work/in" "$work/out"
cd "$work"
echo "equiv: $top, $netlist"

# Take scan off both sides
# Scan is stitched in the layout and the RTL ties scan_out low, so scan_out is compared in neither design
# and scan_en is held at 0, as in functional mode.
remove=()
constants=""
if grep -q "scan_out" "$netlist"; then
    remove=(--remove-port scan_out)
    python3 - "$netlist" in/net.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)scan_out\s*;\s*$", r"\1wire\2scan_out_removed;", text, flags=re.M)
text = re.sub(r"(module\s+\w+\s*\()([^;]*?)\);", lambda m: m[1] + re.sub(r",?\s*scan_out\b", "", m[2]) + ");", text, count=1, flags=re.S)
text = re.sub(r"\bscan_out\b(?!_removed)", "scan_out_removed", text)
open(sys.argv[2], "w").write(text)
PY
    constants="constants: {scan_en: 0}"
else
    cp "$netlist" in/net.v
fi

# Write the reference
lib_args=()
for lib in $libs; do
    lib_args+=(--lib "$lib")
done
gatesyn ref --top "$top" "${lib_args[@]}" "${remove[@]}" -o in/ref.v --findings in/ref.findings $rtl > out/ref.log 2>&1 \
    || { tail -20 out/ref.log; exit 1; }

# Write the job
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk_core']"
    echo "control_rule: off"
    [ -n "$constants" ] && echo "$constants"
    echo "budget_wall_s: 1200"
    echo "threads: 4"
    echo "report_json: out/report.json"
    echo "log_file: out/equiv.log"
} > job.yaml

# Prove
echo "equiv: proving"
status=0
eqcheck --config job.yaml > out/run.log 2>&1 || status=$?
grep "Verdict" out/run.log | sed 's/^.*\] //'
if [ "$status" -ne 0 ]; then
    echo "equiv: $top FAILED (exit $status)"
    exit 1
fi
echo "equiv: $top PASSED"
