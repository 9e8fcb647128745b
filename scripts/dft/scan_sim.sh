#!/usr/bin/env bash
# Scan shift simulation of one level's routed netlist
set -uo pipefail

: "${SCAN_TOP:?}" "${SCAN_NETLIST:?}" "${SCAN_OUT:?}" "${SCAN_LIBERTY:?}"
: "${SCAN_CLOCKS:?}" "${SCAN_RESETS:?}" "${SCAN_SIMULATE:?}"
SCAN_BLOCKS=${SCAN_BLOCKS:-}
SCAN_MODELS=${SCAN_MODELS:-}
SCAN_MARK=${SCAN_MARK:-}
SCAN_THREADS=${SCAN_THREADS:-4}
SCAN_SEED=${SCAN_SEED:-1}
SCAN_RUN_TIMEOUT=${SCAN_RUN_TIMEOUT:-1800}
here=$(cd "$(dirname "$0")" && pwd)
start=$SECONDS

fail() {
    echo "FAIL  $SCAN_TOP scan shift: $1"
    exit 1
}

# Inputs
netlists=("$SCAN_NETLIST")
block_args=()
for block in $SCAN_BLOCKS; do
    netlists+=("${block#*=}")
    block_args+=(--block "$block")
done
for file in "${netlists[@]}" "$SCAN_LIBERTY" $SCAN_MODELS; do
    [ -f "$file" ] || fail "missing $file"
done
rm -rf "$SCAN_OUT"
mkdir -p "$SCAN_OUT"

# Cell models from the Liberty, with the clock gate's own model
yosys -q -p "read_liberty -ignore_miss_func $SCAN_LIBERTY; write_verilog -noattr $SCAN_OUT/cells.v" \
    > "$SCAN_OUT/cells.log" 2>&1 || fail "no cell models, see $SCAN_OUT/cells.log"

# Chains traced from each scan input
mark_args=()
[ -n "$SCAN_MARK" ] && mark_args=(--mark "$SCAN_MARK")
"${PYTHON:-python3}" "$here/scan_chains.py" --liberty "$SCAN_LIBERTY" --netlist "$SCAN_NETLIST" --top "$SCAN_TOP" \
    "${block_args[@]}" --clocks $SCAN_CLOCKS --resets $SCAN_RESETS "${mark_args[@]}" \
    --output "$SCAN_OUT" > "$SCAN_OUT/chains.log" 2>&1
status=$?
grep -E '^(error|FAIL)' "$SCAN_OUT/chains.log" | head -n 8
[ $status -eq 0 ] || fail "chains not traced, see $SCAN_OUT/chains.log"
summary=$(grep '^traced ' "$SCAN_OUT/chains.log") || fail "no chain summary in $SCAN_OUT/chains.log"

# Shift with the resets inactive, then from a functional reset. Each run
# builds and simulates at once.
sources=("$SCAN_OUT/cells.v" "$here/clock_gate_cell.v" $SCAN_MODELS "${netlists[@]}" "$here/scan_tb.sv")
for run in shift shift_reset; do
    plusargs=("+seed=$SCAN_SEED")
    [ $run = shift_reset ] && plusargs+=(+reset_first)
    THREADS=$SCAN_THREADS SIMULATE_TIMEOUT=$SCAN_RUN_TIMEOUT $SCAN_SIMULATE "$SCAN_OUT/$run" scan_tb "$SCAN_SEED" \
        -DFUNCTIONAL -I"$SCAN_OUT" "${sources[@]}" "${plusargs[@]}" > "$SCAN_OUT/$run.log" 2>&1
    status=$?
    grep -E 'differ|^(PASS|FAIL) ' "$SCAN_OUT/$run.log" | head -n 10
    [ $status -eq 0 ] || fail "$run exited with $status, see $SCAN_OUT/$run.log"
    grep -q '^PASS ' "$SCAN_OUT/$run.log" || fail "$run printed no result, see $SCAN_OUT/$run.log"
done

echo "PASS  $SCAN_TOP scan shift: ${summary#traced $SCAN_TOP: }, resets inactive and from reset," \
     "seed $SCAN_SEED ($((SECONDS - start)) s)"
