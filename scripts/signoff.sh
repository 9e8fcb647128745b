#!/usr/bin/env bash
# Sign-off of both levels: rebuilt to GDS, the sign-off command on the
# partition and then the top, and the project's own checks. Every step runs;
# the run fails if any step failed or a level is not signed off.
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
RECORD=${RECORD:-0}
RELEASE=${RELEASE:-0}
LOGS=build/signoff/logs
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

# A level counts as signed off only on SIGNOFF PASS. OPEN and PARTIAL exit 0,
# so the verdict line is read.
level() {
    local name=$1
    local record=()
    [ "$RECORD" = 1 ] && record=(--record)
    signoff run "signoff/$name.toml" -j "$THREADS" --out "build/signoff/$name" "${record[@]}" || return 1
    grep -q '^SIGNOFF PASS ' "$LOGS/signoff-$name.log"
}

# The release bars on a level, after its whole run: nothing may be open
release() {
    local name=$1
    signoff run "signoff/$name.toml" -j "$THREADS" --out "build/signoff/$name.release" --release || return 1
    grep -q '^SIGNOFF PASS ' "$LOGS/release-$name.log"
}

# Layout of both levels to GDS, and the pictures
step build-ldc_cam make THREADS="$THREADS" ldc_cam
step build-ldc_top make THREADS="$THREADS" ldc_top ldc_top-gds
step pictures make THREADS="$THREADS" pictures

# The stricter antenna check takes about a quarter of an hour on the top, so
# it runs beside the sign-off runs, a thread a level, and is collected later
antenna_start=$SECONDS
make THREADS="$THREADS" ANTENNA_THREADS=1 -j 2 ldc_cam-antenna-check ldc_top-antenna-check \
    >"$LOGS/antenna.log" 2>&1 &
antenna_pid=$!

# The sign-off command, one configuration at a time: each level at the
# 155 MHz and the 170 MHz grade, the partition first
step signoff-ldc_cam level ldc_cam
step signoff-ldc_cam_170 level ldc_cam_170
step signoff-ldc_top level ldc_top
step signoff-ldc_top_170 level ldc_top_170

# Own checks; those that depend on the period or on a grade's sign-off run
# run at both grades
step grade-designs python3 scripts/grade_designs.py --check
for grade in 155 170; do
    step flat-timing-$grade make THREADS="$THREADS" GRADE=$grade flat-timing
    step rc-agreement-$grade make THREADS="$THREADS" GRADE=$grade rc-agreement
    step margin-check-$grade make THREADS="$THREADS" GRADE=$grade margin-check
    step em-check-$grade make THREADS="$THREADS" GRADE=$grade em-check em-check-fault
    step clock-tree-$grade make THREADS="$THREADS" GRADE=$grade clock-tree
done
step groups make THREADS="$THREADS" groups
step classes make THREADS="$THREADS" classes
step liberty-check make THREADS="$THREADS" liberty-check
step bench-edges make THREADS="$THREADS" bench-edges
step rc-correlation make THREADS="$THREADS" rc-correlation
step power-tables make THREADS="$THREADS" power-tables
step ldc_cam-scan-sim make THREADS="$THREADS" ldc_cam-scan-sim
step ldc_top-scan-sim make THREADS="$THREADS" ldc_top-scan-sim
step xcheck make THREADS="$THREADS" xcheck
step ldc_cam-check-floorplan make THREADS="$THREADS" ldc_cam-check-floorplan
step ldc_top-check-floorplan make THREADS="$THREADS" ldc_top-check-floorplan
step ldc_top-check-tm2 make THREADS="$THREADS" ldc_top-check-tm2
step ldc_cam-check-spares make THREADS="$THREADS" ldc_cam-check-spares ldc_cam-check-spares-fault
step ldc_top-check-spares make THREADS="$THREADS" ldc_top-check-spares ldc_top-check-spares-fault

collect_antennas() {
    wait "$antenna_pid"
    local result=$?
    cat "$LOGS/antenna.log"
    echo "antenna-check: $((SECONDS - antenna_start)) s from its start"
    return $result
}
step antenna-check collect_antennas

# Hand-off views of both levels, read back, and the
# generated tables in doc/ named after the commit
step handoff make THREADS="$THREADS" handoff
step handoff-check make THREADS="$THREADS" handoff-check
step doc-tables make THREADS="$THREADS" doc-tables RUN="$(git rev-parse --short HEAD 2>/dev/null || echo unknown)"

# Release runs, with RELEASE=1
if [ "$RELEASE" = 1 ]; then
    for name in ldc_cam ldc_cam_170 ldc_top ldc_top_170; do
        step release-$name release $name
    done
fi

# Verdicts and the first lines of each result, for the run record
{
    for name in ldc_cam ldc_cam_170 ldc_top ldc_top_170; do
        grep -E '^(PASS|FAIL|OPEN|SIGNOFF) ' "$LOGS/signoff-$name.log" || echo "signoff-$name: no verdict"
    done
    if [ "$RELEASE" = 1 ]; then
        for name in ldc_cam ldc_cam_170 ldc_top ldc_top_170; do
            grep -E '^SIGNOFF ' "$LOGS/release-$name.log" | sed 's/^/release: /' || echo "release-$name: no verdict"
        done
    fi
    for log in "$LOGS"/*.log; do
        case $log in *signoff-*|*release-*|*build-*|*pictures*|*doc-tables*|*/antenna.log) continue ;; esac
        grep -hE '^(PASS|FAIL|OPEN|check_tm2|RESULT|ldc_cam|ldc_top) ' "$log" | head -n 12
    done
} > build/signoff/summary.txt
echo
cat build/signoff/summary.txt
echo
if [ "$failed" -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
