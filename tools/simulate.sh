#!/usr/bin/env bash
# Simulation in poppy: simulate.sh WORK_DIR TOP SEED SOURCES_AND_PLUSARGS...
# Compiles and runs at once; poppy exits 1 on $error, $fatal or a failed assertion.
set -uo pipefail

work_dir=$1
top=$2
seed=$3
shift 3
threads=${THREADS:-4}

[ -n "$(command -v poppy)" ] || { echo "FAIL  simulate: poppy not found"; exit 1; }
mkdir -p "$work_dir"

timeout "${SIMULATE_TIMEOUT:-900}" poppy sim --threads 1 --build-threads "$threads" \
    --cache "$work_dir/cache" --top "$top" --seed "$seed" "$@"
