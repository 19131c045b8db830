#!/usr/bin/env bash
# Testbench with assertions on
#
# Usage: tools/assertions.sh [--no-site-check] WORK "SOURCES" TOP "TESTS" [PLUSARG ...]
# Builds the testbench with every concurrent assertion enabled and runs each test from two start states.

set -uo pipefail
site_check=1
if [ "${1:-}" = "--no-site-check" ]; then
    site_check=0
    shift
fi
work=$1
sources=$2
top=$3
tests=$4
shift 4
plusargs=("$@")
parallel=${THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rm -rf "$work"
mkdir -p "$work/runs"

# Add the kit's memory and cell models after the design
# The kit files set a 1ns/10ps timescale that carries into every file read after them, which would round
# the bench's 5.714 ns period, so they come last and the design keeps the 1ns/1ps default.
models=(
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)

# Build one bench binary
# $1 build folder, then the sources
build() {
    local folder=$1
    shift
    poppy verilate --binary --timing --assert --timescale 1ns/1ps -DFUNCTIONAL -Wno-fatal \
        --x-initial unique --x-assign unique -j "$parallel" \
        --Mdir "$folder" --top-module "$top" -o bench "$@" "${models[@]}" > "$folder.log" 2>&1
}

# Run one test and judge its log
# $1 binary, $2 test, $3 start state label, then the start state's plusargs
run_test() {
    local binary=$1 test=$2 state=$3
    shift 3
    local log=$work/runs/$test.$state.log
    local started=$SECONDS status=0 verdict=PASS reason=""
    timeout 600 "$binary" +test="$test" "${plusargs[@]}" "$@" > "$log" 2>&1 || status=$?
    local fired
    fired=$(grep -m 1 -o 'Assertion failed in [^:]*' "$log" | sed 's/Assertion failed in //')
    if [ -n "$fired" ]; then
        verdict=FAIL
        reason=", assertion $fired fired at $(grep -m 1 -o '[^ ]*:[0-9]*: Assertion failed' "$log" | cut -d: -f1,2)"
    elif [ "$status" -eq 124 ]; then
        verdict=FAIL
        reason=", timed out"
    elif [ "$status" -ne 0 ]; then
        verdict=FAIL
        reason=", exit status $status"
    elif ! grep -q '^BENCH PASS' "$log"; then
        verdict=FAIL
        reason=", $(grep -m 1 '^BENCH' "$log" || echo 'no BENCH line')"
    fi
    echo "assertions: $test ($state) $verdict in $((SECONDS - started)) s$reason" | tee -a "$work/results.txt"
}

# List the assertions in the sources
grep -H -n -E 'assert[[:space:]]+property' $sources | sed -E 's/^([^:]*:[0-9]+):[[:space:]]*/\1 /' > "$work/sites.txt"
echo "assertions: $(wc -l < "$work/sites.txt") concurrent assertions in the sources"
sed 's/^/assertions:   /' "$work/sites.txt"

# Build the bench
echo "assertions: building $top with assertions on"
if ! build "$work/obj" $sources; then
    grep -E '%Error' "$work/obj.log" | head -10
    echo "assertions: FAILED (build)"
    exit 1
fi

# Run every test from a random and an all-ones start state
touch "$work/results.txt"
for test in $tests; do
    for state in random all-ones; do
        if [ "$(jobs -r | wc -l)" -ge "$parallel" ]; then
            wait -n
        fi
        if [ "$state" = random ]; then
            run_test "$work/obj/bench" "$test" "$state" +verilator+rand+reset+2 +verilator+seed+1 &
        else
            run_test "$work/obj/bench" "$test" "$state" +verilator+rand+reset+1 &
        fi
    done
done
wait

# Show that each assertion is evaluated
# Each site's property is replaced in turn by a constant false one in a copy of its file. The run
# must then stop at that file and line, which shows that the simulator compiled and evaluated it.
site_failures=0
if [ "$site_check" -eq 1 ]; then
    first_test=${tests%% *}
    index=0
    while read -r site statement; do
        index=$((index + 1))
        file=${site%:*}
        line=${site##*:}
        folder=$work/sites/$index
        mkdir -p "$folder"
        python3 - "$file" "$line" "$folder/$(basename "$file")" <<'EOF'
import re
import sys

path, line, out = sys.argv[1], int(sys.argv[2]), sys.argv[3]
text = open(path).read()

def closing(start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    raise SystemExit(f"{path}:{line}: unbalanced parentheses")

def skip_space(position):
    while text[position].isspace():
        position += 1
    return position

line_start = sum(len(row) for row in text.splitlines(keepends=True)[: line - 1])
match = re.compile(r"assert\s+property\s*\(").search(text, line_start)
end = closing(match.end() - 1)
body = skip_space(match.end())
if text[body] == "@":
    body = skip_space(closing(skip_space(body + 1)) + 1)
if text.startswith("disable", body):
    body = closing(text.index("(", body)) + 1
kept_lines = text[body:end].count("\n")
open(out, "w").write(text[:body] + " 1'b0" + "\n" * kept_lines + text[end:])
EOF
        site_sources=()
        for source in $sources; do
            if [ "$source" = "$file" ]; then
                site_sources+=("$folder/$(basename "$file")")
            else
                site_sources+=("$source")
            fi
        done
        if ! build "$folder/obj" "${site_sources[@]}"; then
            echo "assertions: $site not checked, the build with it forced false failed"
            site_failures=$((site_failures + 1))
            continue
        fi
        timeout 600 "$folder/obj/bench" +test="$first_test" "${plusargs[@]}" > "$folder/run.log" 2>&1
        if grep -q "$(basename "$file"):$line: Assertion failed" "$folder/run.log"; then
            echo "assertions: $site evaluated ($(grep -m 1 -o 'Assertion failed in [^:]*' "$folder/run.log" | sed 's/.* in //'))"
        else
            echo "assertions: $site NOT evaluated, forced false and still silent"
            site_failures=$((site_failures + 1))
        fi
        rm -rf "$folder/obj"
    done < "$work/sites.txt"
fi

# Summarize
runs=$(wc -l < "$work/results.txt")
passed=$(grep -c ' PASS in ' "$work/results.txt")
expected=$(( $(echo $tests | wc -w) * 2 ))
if [ "$site_check" -eq 1 ]; then
    echo "assertions: $passed of $expected runs passed, $site_failures assertions not shown to be evaluated"
else
    echo "assertions: $passed of $expected runs passed, evaluation of each assertion not checked"
fi
if [ "$runs" -ne "$expected" ] || [ "$passed" -ne "$expected" ] || [ "$site_failures" -ne 0 ]; then
    echo "assertions: FAILED"
    exit 1
fi
echo "assertions: PASSED"
