#!/bin/bash
# usage: tools/simulate.sh rtl|rtl-random:SEED|gates FILES.f TOP LOG THREADS [+PLUSARG ...]
# rtl-random starts every variable of the design from a random two-state value, with its assertions dropped
set -uo pipefail

kind=$1
files=$2
top=$3
log=$4
threads=$5
shift 5

options=(-f "$files" --top "$top" --seed 1 --threads "$threads" --timescale 1ns/1ps)
case $kind in
    gates)
        # the kit's specify blocks hold only zero delays and timing checks
        options+=(-nospecify)
        ;;
    rtl-random:*)
        # a random start state need not be reachable, so the design's assertions, which hold from reset, are
        # left to the runs from an unknown start (one fired before the first ring reset edge from seed 3)
        options+=("--two-state=random:${kind#rtl-random:}" --two-state-module height_engine --two-state-no-assert)
        ;;
esac

mkdir -p "$(dirname "$log")"
poppy sim "${options[@]}" "$@" > "$log" 2>&1
status=$?

# the bench's own lines, and the first errors of the simulator
grep -E "^(FIGURE |[a-z_]+: )" "$log"
grep -m 10 -A 1 -E "^(ERROR|Error|error)" "$log"
echo "simulation: exit $status, log in $log"
exit $status
