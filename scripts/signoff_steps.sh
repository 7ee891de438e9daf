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

# the ECO's proofs, the refusal of an edit without the first-hop term and its own cases, and the
# release 1.1 cases against release 1.0
for check in eco-rtl-equivalence eco-netlist-equivalence eco-netlist-equivalence-probe eco-netlist-equivalence-probe-case \
    eco-unchain-spares-case eco-cases-1.0; do
    step "$check" make --no-print-directory "$check"
done

# the hold repair on the ECO's paths: spares wired in for a target of +30 ps, and a path with no
# spare in reach refused
for check in eco-hold-repair-case eco-hold-repair-refusal-case; do
    step "$check" make --no-print-directory "$check"
done

# the ECO revision changes metal and via masks alone, and release 1.1's pair, which added cells,
# is refused
for check in mask-check mask-check-cases mask-check-1.1; do
    step "$check" make --no-print-directory "$check"
done

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
