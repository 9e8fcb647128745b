#!/usr/bin/env bash
# Landing checks: model, sign-off function checks, and the full-size flow of
# both levels with its checks. Every step runs; the run fails if any step
# failed. The layouts are built at the release run's thread count, so that
# they are the release's.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
LOGS=build/ci
mkdir -p "$LOGS"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"$LOGS/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $LOGS/$name.log:"
        tail -n 15 "$LOGS/$name.log" | sed 's/^/        /'
    fi
}

# Sign-off prints OPEN or PARTIAL with exit 0 and FAIL or ERROR with exit 1 or 2
signoff_step() {
    local name=$1
    shift
    step "$name" signoff run "$@"
}

# Reference model
step model-selfcheck python3 model/selfcheck.py
step model-cases python3 model/gen_cases.py --check
step bench-edges make THREADS="$THREADS" bench-edges
step bench-cfg make THREADS="$THREADS" bench-cfg

# Function checks on the sources
step grade-designs python3 scripts/grade_designs.py --check
signoff_step signoff-ldc_cam signoff/ldc_cam.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_ldc_cam
signoff_step signoff-ldc_top signoff/ldc_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_ldc_top
signoff_step signoff-ldc_cam_170 signoff/ldc_cam_170.toml --only lock,design,bench --out build/signoff/ci_ldc_cam_170
signoff_step signoff-ldc_top_170 signoff/ldc_top_170.toml --only lock,design,bench --out build/signoff/ci_ldc_top_170

# Partition at full size, then the top on its views
step ldc_cam-route make THREADS="$THREADS" ldc_cam-route
step ldc_cam-views make THREADS="$THREADS" ldc_cam-views ldc_cam-gds
step ldc_cam-flow-check make THREADS="$THREADS" ldc_cam-flow-check
step ldc_cam-check-floorplan make THREADS="$THREADS" ldc_cam-check-floorplan
step ldc_cam-early make THREADS="$THREADS" ldc_cam-early
step ldc_cam-equivalence make THREADS="$THREADS" ldc_cam-equivalence
step ldc_cam-check-spares make THREADS="$THREADS" ldc_cam-check-spares ldc_cam-check-spares-fault

step ldc_top-route make THREADS="$THREADS" ldc_top-route
step ldc_top-extract make THREADS="$THREADS" ldc_top-extract
step ldc_top-flow-check make THREADS="$THREADS" ldc_top-flow-check
step ldc_top-check-floorplan make THREADS="$THREADS" ldc_top-check-floorplan
step ldc_top-early make THREADS="$THREADS" ldc_top-early
step ldc_top-equivalence make THREADS="$THREADS" ldc_top-equivalence
step ldc_top-check-spares make THREADS="$THREADS" ldc_top-check-spares ldc_top-check-spares-fault

echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
