#!/bin/bash
# Four-state RTL run of a testbench
# Words: top module, threads, include folder, parameter overrides of the top
# as NAME=VALUE, "--", then sources and plusargs. The exit status is non-zero
# on $error, a failed assertion or a build error.
set -euo pipefail

top=$1
threads=$2
include=$3
shift 3

params=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  params+=(-G "$1")
  shift
done
[ "${1:-}" = "--" ] && shift

exec ${SIMULATOR:-poppy} sim --threads "$threads" --build-threads "$threads" \
  --top "$top" -I "$include" "${params[@]}" "$@"
