#!/usr/bin/env bash
# Four-state reset check in poppy: xcheck_sim.sh WORK_DIR SEED SOURCES...
# Compiles and runs at once; poppy exits 1 on $error, $fatal or a failed assertion.
set -uo pipefail

work_dir=$1
seed=$2
shift 2
threads=${THREADS:-4}

[ -n "$(command -v poppy)" ] || { echo "FAIL  xcheck: poppy not found"; exit 1; }
mkdir -p "$work_dir"

timeout "${XCHECK_TIMEOUT:-900}" poppy sim --threads 1 --build-threads "$threads" \
    --cache "$work_dir/cache" --top xcheck_tb --seed "$seed" "$@"
