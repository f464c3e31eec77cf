#!/bin/bash
# plays mutants of eco3's change through every testbench run: play.sh [PATCH...]
# WORK is the scratch folder (build/mutants-eco3), SIM_THREADS the simulator's threads (4)
set -euo pipefail

patches=()
for patch in "$@"; do
  patches+=("$(realpath "$patch")")
done
cd "$(dirname "$0")/../../.."

here=tests/mutants/eco3
work=${WORK:-build/mutants-eco3}
export SIM_THREADS=${SIM_THREADS:-4}
if [ ${#patches[@]} -eq 0 ]; then
  patches=("$PWD/$here"/*.patch)
fi

rm -rf "$work"
mkdir -p "$work"
bash scripts/eco_sources.sh eco3 "$work/eco3" > /dev/null

# sources, runs and clock period of the revision
mapfile -t files < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' "$work/eco3/design.json")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$work/eco3/design.json")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$work/eco3/design.json")

# every run of one copy, as sign-off judges a run: the simulator exits 0 and the last line is BENCH PASS
play() {
  local copy=$1
  local failed=""
  local index=0
  local log
  local sources=()
  for file in "${files[@]}"; do
    sources+=("${file/#$work\/eco3/$work/$copy}")
  done
  for run in "${runs[@]}"; do
    index=$((index + 1))
    log=$work/$copy/run$index.log
    # shellcheck disable=SC2086
    if tools/simulate.sh dingle_ed_tb "${sources[@]}" $run +period_ns=$period > "$log" 2>&1 &&
       [ "$(grep -v '^\s*$' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      continue
    fi
    failed="$failed $index"
  done
  echo "${failed# }"
}

first_error() {
  grep -m1 -E "^ERROR|BENCH FAIL|[Ee]rror" "$1" | cut -c1-160
}

status=0
outcomes=$work/outcomes.txt
: > "$outcomes"

# the revision itself must pass every run
failed=$(play eco3)
if [ -n "$failed" ]; then
  echo "eco3 unmutated: runs $failed fail, first: $(first_error "$work/eco3/run${failed%% *}.log")" | tee -a "$outcomes"
  exit 1
fi
echo "eco3 unmutated: all ${#runs[@]} runs pass" | tee -a "$outcomes"

for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  cp -r "$work/eco3" "$work/$name"
  if ! patch -d "$work/$name" -p1 --batch --no-backup-if-mismatch -s < "$patch"; then
    echo "$name: patch does not apply" | tee -a "$outcomes"
    status=1
    continue
  fi
  failed=$(play "$name")
  if [ -z "$failed" ]; then
    echo "$name: SURVIVED all ${#runs[@]} runs" | tee -a "$outcomes"
    status=1
  else
    first=${failed%% *}
    echo "$name: caught by run $first (${runs[$((first - 1))]}) of runs [$failed]: $(first_error "$work/$name/run$first.log")" |
      tee -a "$outcomes"
  fi
done

# the invariant that makes the mutants in equivalent/ equal to the revision
cp "$here/end_room.sby" "$here/end_room.sv" "$work/"
if (cd "$work" && sby -f end_room.sby > end_room.log 2>&1) && grep -q "DONE (PASS" "$work/end_room.log"; then
  echo "end_room: proved on eco3" | tee -a "$outcomes"
else
  echo "end_room: NOT proved, see $work/end_room.log" | tee -a "$outcomes"
  status=1
fi

if [ $status -ne 0 ]; then
  echo "mutants of eco3: FAIL"
else
  echo "mutants of eco3: pass, ${#patches[@]} caught"
fi
exit $status
