#!/bin/bash
# RTL_DIR points the check at another copy of the RTL, and DESIGN_JSON at another file list
set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir=${RTL_DIR:-rtl}
mapfile -t sources < <(python3 -c '
import json, os, sys
for name in json.load(open(sys.argv[2]))["files"]:
    if name.startswith("rtl/"):
        name = os.path.join(sys.argv[1], name[4:])
    print(name)
' "$rtl_dir" "${DESIGN_JSON:-design.json}")

period=$(python3 -c '
import json, sys
print(next(clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "clk"))
' "${DESIGN_JSON:-design.json}")

log=${LOG:-build/four_state.log}
mkdir -p "$(dirname "$log")"
if tools/simulate.sh four_state_tb "${sources[@]}" checks/four_state_tb.sv "+period_ns=$period" > "$log" 2>&1 && grep -q "FOUR STATE PASS" "$log"; then
  grep RESULT "$log"
  echo "four_state: pass"
else
  grep -E "ERROR|RESULT|FAIL|error" "$log" | head -30
  echo "four_state: FAIL, see $log"
  exit 1
fi
