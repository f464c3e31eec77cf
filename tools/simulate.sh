#!/bin/bash
# four-state simulation: simulate.sh TOP SOURCE...
# SIM_THREADS caps the threads of the build and of the run
set -euo pipefail
top=$1
shift
threads=()
if [ -n "${SIM_THREADS:-}" ]; then
  threads=(--threads "$SIM_THREADS" --build-threads "$SIM_THREADS")
fi
exec poppy sim --top "$top" --seed 1 --timescale 1ns/1ps "${threads[@]}" "$@"
