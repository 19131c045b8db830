#!/usr/bin/env bash
# Gate-level simulation with the kit's cell models
#
# Usage: tools/simulate_netlist.sh FILE_LIST TOP "NAME=VALUE ..." LOG
# Runs in zero delay (no specify blocks) and exits nonzero on $error or a failed assertion.

set -u
file_list=$1
top=$2
parameters=$3
log=$4

arguments=()
for parameter in $parameters; do
    arguments+=(-G "$parameter")
done

# Pin the thread count, which otherwise follows the machine
threads=${THREADS:-4}
poppy sim -nospecify -f "$file_list" --top "$top" --seed 1 --threads "$threads" --build-threads "$threads" \
    "${arguments[@]}" > "$log" 2>&1
