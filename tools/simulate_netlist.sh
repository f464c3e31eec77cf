#!/bin/bash
# netlist simulation with the cell models, timing checks off: simulate_netlist.sh TOP ARGUMENT...
# registers start unknown, or from random values with NETLIST_START=random
set -euo pipefail
top=$1
shift
start=()
if [ "${NETLIST_START:-unknown}" = random ]; then
    start=(--two-state=random:1 --two-state-module dingle_ed)
fi
exec poppy sim --top "$top" --seed 1 --timescale 1ns/1ps -nospecify --threads "${THREADS:-8}" "${start[@]}" "$@"
