#!/bin/bash
# landing checks, each a make target; a step that fails stops none of the others
cd "$(dirname "$0")/.."
mkdir -p build/ci

steps=(signoff-function eco-signoff-function bench-digest bench-digest-case eco-cases-1.0 synth place equivalence early early-1g check-floorplan check-register-map check-register-map-cases eco-register-map)
passed=0
failed=0
for step in "${steps[@]}"; do
    start=$(date +%s)
    if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    echo "$result $step ($(( $(date +%s) - start )) s)"
    if [ "$result" = FAIL ]; then
        tail -n 30 "build/ci/$step.log"
    fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
