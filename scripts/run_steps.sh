#!/usr/bin/env bash
# ==============================================================================
# run_steps.sh : run named check steps and count the results
# ==============================================================================
# Usage: run_steps.sh LOGDIR NAME=COMMAND ...
# Every step runs even after a failure, so one landing shows every miss.
set -u
logdir=$1
shift
mkdir -p "$logdir"

passed=0
failed=0
failures=()

for step in "$@"; do
    name=${step%%=*}
    command=${step#*=}
    log="$logdir/$name.log"
    start=$(date +%s)
    echo "---- $name: $command"
    if bash -c "$command" >"$log" 2>&1; then
        status=PASS
        passed=$((passed + 1))
    else
        status=FAIL
        failed=$((failed + 1))
        failures+=("$name")
        tail -n 40 "$log"
    fi
    echo "---- $name: $status in $(( $(date +%s) - start )) s (log $log)"
done

if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
