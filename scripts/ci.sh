#!/usr/bin/env bash
# Runs the CI steps in order, goes on after a failure, and ends on the count.
# A step written as TARGET:background starts once the steps before it are
# done, runs beside the later ones, and is counted after the last step.
set -u
mkdir -p build/ci
passed=0
failed=0
failures=""
background=()
declare -A started

report() {
    local target=$1 status=$2 seconds=$3 verdict=PASS
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
    else
        verdict=FAIL
        failed=$((failed + 1))
        failures="$failures $target"
    fi
    echo "$verdict $target ($seconds s)"
    if [ "$verdict" = FAIL ]; then
        tail -n 25 "build/ci/$target.log" | sed 's/^/    /'
    fi
}

for step in "$@"; do
    target=${step%:background}
    start=$(date +%s)
    if [ "$target" != "$step" ]; then
        rm -f "build/ci/$target.status"
        ( make --no-print-directory "$target" > "build/ci/$target.log" 2>&1; echo $? > "build/ci/$target.status" ) &
        background+=("$target:$!")
        started[$target]=$start
        echo "START $target (in the background)"
        continue
    fi
    make --no-print-directory "$target" > "build/ci/$target.log" 2>&1
    report "$target" $? $(( $(date +%s) - start ))
done

# BACKGROUND STEPS
for entry in "${background[@]}"; do
    target=${entry%%:*}
    wait "${entry##*:}"
    status=$(cat "build/ci/$target.status" 2>/dev/null || echo 1)
    report "$target" "$status" $(( $(date +%s) - started[$target] ))
done

[ -z "$failures" ] || echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
