#!/bin/bash
# netlist simulation from X with the cell models, timing checks off: simulate_netlist.sh TOP ARGUMENT...
set -euo pipefail
top=$1
shift
exec poppy sim --top "$top" --seed 1 --timescale 1ns/1ps -nospecify --threads "${THREADS:-8}" "$@"
