#!/bin/bash
# Four-state gate-level run of a netlist testbench, timing checks off
# Words: top module, threads, include folder, then the sources. The exit
# status is non-zero on $error, a failed assertion or a build error.
# START_STATE=random:SEED starts every register at a random value instead of
# unknown, for runs whose judge expects known values from the first cycle.
set -euo pipefail

top=$1
threads=$2
include=$3
shift 3

start=()
if [ -n "${START_STATE:-}" ]; then
  start=(-initreg "$START_STATE")
fi

exec ${SIMULATOR:-poppy} sim -nospecify --threads "$threads" --build-threads "$threads" \
  "${start[@]}" --top "$top" -I "$include" "$@"
