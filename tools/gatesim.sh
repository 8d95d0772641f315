#!/bin/bash
# Four-state gate-level run of a netlist testbench, timing checks off
# Words: top module, threads, include folder, then the sources. The exit
# status is non-zero on $error, a failed assertion or a build error.
set -euo pipefail

top=$1
threads=$2
include=$3
shift 3

exec ${SIMULATOR:-poppy} sim -nospecify --threads "$threads" --build-threads "$threads" \
  --top "$top" -I "$include" "$@"
