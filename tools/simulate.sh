#!/bin/bash
# four-state simulation: simulate.sh TOP SOURCE...
set -euo pipefail
top=$1
shift
exec poppy sim --top "$top" --seed 1 --timescale 1ns/1ps "$@"
