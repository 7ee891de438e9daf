#!/bin/bash
# full sign-off: the layout from a clean build, the sign-off command, then the project's own checks
cd "$(dirname "$0")/.."
threads="${THREADS:-6}"
mkdir -p build/signoff-steps

passed=0
failed=0
step() {
    local name="$1"
    shift
    local start
    start=$(date +%s)
    if "$@" > "build/signoff-steps/$name.log" 2>&1; then
        echo "PASS $name ($(( $(date +%s) - start )) s)"
        passed=$((passed + 1))
    else
        echo "FAIL $name ($(( $(date +%s) - start )) s)"
        tail -n 40 "build/signoff-steps/$name.log"
        failed=$((failed + 1))
    fi
}

# the base revision, then the ECO revision as an edit of the base's routed database
step layout make --no-print-directory gds
step eco-layout make --no-print-directory eco-gds eco-synth

# These checks need only the layouts and the sources and take most of an hour at a few threads, so
# they run one after another beside the sign-off runs. Each writes a status line when it ends, and
# a check without one has failed.
side_checks=(eco-hold-repair-case eco-hold-repair-refusal-case eco-cases-1.0 bench-seeds bench-seeds-cases)
side_status=build/signoff-steps/side.status
rm -f "$side_status"
(
    for check in "${side_checks[@]}"; do
        start=$(date +%s)
        if make --no-print-directory "$check" BENCH_SEEDS_JOBS=4 > "build/signoff-steps/$check.log" 2>&1; then
            result=PASS
        else
            result=FAIL
        fi
        echo "$result $check $(( $(date +%s) - start ))" >> "$side_status"
    done
) &
side_pid=$!

# SIGNOFF_ARGS=--record renews runs/signoff.csv from these runs, and --release applies the release bars
step signoff signoff run signoff/cgp.toml -j "$threads" ${SIGNOFF_ARGS:-}
step grade-1g-design make --no-print-directory grade-1g-design
step signoff-1g signoff run signoff/cgp_1g.toml -j "$threads" ${SIGNOFF_ARGS:-}
step signoff-eco signoff run signoff/cgp_eco.toml -j "$threads" ${SIGNOFF_ARGS:-}
step eco-grade-1g-design make --no-print-directory eco-grade-1g-design
step signoff-eco-1g signoff run signoff/cgp_eco_1g.toml -j "$threads" ${SIGNOFF_ARGS:-}

for check in scan-shift xprop clock-report layout-report check-floorplan-routed \
    eco-scan-shift eco-xprop eco-clock-report eco-layout-report eco-check-floorplan; do
    step "$check" make --no-print-directory "$check"
done

# the ECO's proofs, the refusal of an edit without the first-hop term, and its own cases
for check in eco-rtl-equivalence eco-netlist-equivalence eco-netlist-equivalence-probe eco-netlist-equivalence-probe-case \
    eco-unchain-spares-case; do
    step "$check" make --no-print-directory "$check"
done

# the ECO revision changes metal and via masks alone, and release 1.1's pair, which added cells,
# is refused
for check in mask-check mask-check-cases mask-check-1.1; do
    step "$check" make --no-print-directory "$check"
done

# the checks beside the sign-off: the hold repair's working and refusal cases, the release 1.1
# cases against release 1.0, and every bench run of both revisions with seeds 1 to 20 at both
# periods with the sweep's own cases
wait "$side_pid"
for check in "${side_checks[@]}"; do
    line=$(grep "^[A-Z]* $check " "$side_status" 2>/dev/null)
    if [[ "$line" == PASS* ]]; then
        echo "PASS $check ($(echo "$line" | cut -d' ' -f3) s, beside the sign-off)"
        passed=$((passed + 1))
    else
        echo "FAIL $check (${line:-no status line}, beside the sign-off)"
        tail -n 40 "build/signoff-steps/$check.log"
        failed=$((failed + 1))
    fi
done

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
