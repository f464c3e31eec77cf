#!/bin/bash
# one OpenROAD script in the layout tool: layout_script.sh SCRIPT
set -euo pipefail
exec laypnr -exit -no_splash -threads "${THREADS:-8}" "$@"
