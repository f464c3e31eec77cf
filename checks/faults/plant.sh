#!/bin/bash
# LAYOUT, LEFS and SLVT_CELLS come from the Makefile.
set -uo pipefail
build=$(realpath "$1")
rm -rf "$2" && mkdir -p "$2"
scratch=$(realpath "$2")
caught=0
missed=0

copy_reports() {
    mkdir -p "$1"
    cp -r "$build/logs" "$build/reports" "$1"/
    rm -f "$1"/reports/final_*
}

expect_failure() {
    local name=$1
    shift
    echo "== $name"
    if "$@" > "$scratch/$name.log" 2>&1; then
        echo "   passed on a bad input"
        missed=$((missed + 1))
    else
        caught=$((caught + 1))
    fi
    grep -v "^\[INFO\|^\[WARNING STA-1140\|^\[WARNING STA-3592\|^read \|generated-by" "$scratch/$name.log" | tail -n 24
}

# layout: a cell on top of another, a net without wire, no supply rules for the fill
mkdir -p "$scratch/layout"
copy_reports "$scratch/layout"
cp "$build/routed.odb" "$scratch/layout/"
BUILD=$scratch/layout $LAYOUT checks/faults/layout.tcl > "$scratch/layout/plant.log" 2>&1
BUILD=$scratch/layout $LAYOUT flow/finish.tcl > "$scratch/layout/logs/finish.log" 2>&1
expect_failure flow-gate-layout python3 checks/flow_gate.py --build "$scratch/layout" --lef $LEFS

# constraints: a shorter clk period, a hold margin nothing meets, an output left without delay and a
# false path to a pin that does not exist
repository=$scratch/constraints/repository
mkdir -p "$repository"
tar -C . --exclude=./build --exclude=./.git -cf - . | tar -C "$repository" -xf -
sed -i -e 's/-period 900.9/-period 700/' -e 's/roi_q_valid bg_q_data/bg_q_data/' "$repository/constraints/func.sdc"
cat >> "$repository/constraints/func.sdc" <<'SDC'
set_clock_uncertainty -hold 100 [get_clocks clk]
set_false_path -to [get_pins no_such_instance/D]
SDC
copy_reports "$scratch/constraints/build"
cp "$build/routed.odb" "$scratch/constraints/build/"
(cd "$repository" && BUILD=$scratch/constraints/build $LAYOUT flow/finish.tcl > "$scratch/constraints/build/logs/finish.log" 2>&1)
expect_failure flow-gate-constraints python3 checks/flow_gate.py --build "$scratch/constraints/build" --lef $LEFS

# macros: one moved 12 nm off its track, one onto its neighbour, one out of the core
mkdir -p "$scratch/macros"
cp -r "$build/logs" "$build/reports" "$scratch/macros/"
python3 - "$build/final.def" "$scratch/macros/final.def" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
pattern = re.compile(r"(- \S+ fakeram\S+ \+ FIXED \( )(-?\d+) (-?\d+)( \) \S+)")
places = list(pattern.finditer(text))
moves = {0: lambda x, y: (x, y - 12), 1: lambda x, y: tuple(map(int, places[2].group(2, 3))), 3: lambda x, y: (-40000, y)}
pieces = []
last = 0
for index, match in enumerate(places):
    if index in moves:
        x, y = moves[index](int(match.group(2)), int(match.group(3)))
        pieces.append(text[last:match.start()] + "%s%d %d%s" % (match.group(1), x, y, match.group(4)))
        last = match.end()
open(sys.argv[2], "w").write("".join(pieces) + text[last:])
PY
expect_failure flow-gate-macros python3 checks/flow_gate.py --build "$scratch/macros" --lef $LEFS

# pending list: the macro fault listed is open, a clean item listed fails
printf 'flow-macros    macro fault planted on purpose\nflow-drc       no longer fails\n' > "$scratch/pending"
expect_failure flow-gate-pending python3 checks/flow_gate.py --build "$scratch/macros" --lef $LEFS --pending "$scratch/pending"

# threshold mix: every LVT logic cell swapped for its SLVT twin
sed -E '/^\s*- \S+ (FILLER|DECAP|TAPCELL)/! s/(^\s*- \S+ \S+)_ASAP7_75t_L /\1_ASAP7_75t_SL /' "$build/final.def" > "$scratch/slvt.def"
expect_failure slvt-share python3 checks/slvt_share.py --def "$scratch/slvt.def" --lef $LEFS --slvt "$SLVT_CELLS"

# clock: weak tree buffers, and one root gate enabled from the other clock domain
mkdir -p "$scratch/clock"
cp "$build/final.odb" "$build/final.spef" "$scratch/clock/"
BUILD=$scratch/clock $LAYOUT checks/faults/clock.tcl > "$scratch/clock/plant.log" 2>&1
expect_failure clock-insertion env BUILD="$scratch/clock" $LAYOUT checks/clock_insertion.tcl

# late-change revision: a macro moved by one M4 pitch and one grid via gone, against the base it came from
python3 - "$build/final.def" "$scratch/revision.def" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
macro = re.search(r"(- \S+ fakeram\S+ \+ FIXED \( )(-?\d+)", text)
text = text[:macro.start(2)] + str(int(macro.group(2)) + 48) + text[macro.end(2):]
via = re.search(r"\n\s+NEW M5 \d+ \+ SHAPE STRIPE \( -?\d+ -?\d+ \) [A-Za-z]\S+", text[text.index("SPECIALNETS"):])
start = text.index("SPECIALNETS") + via.start()
open(sys.argv[2], "w").write(text[:start] + text[start + len(via.group(0)):])
PY
expect_failure floorplan-revision python3 checks/check_floorplan.py --floorplan "$build/scan.def" \
    --placed "$scratch/revision.def" --base "$build/final.def" --lef $LEFS --settings flow/config.mk

echo "$caught bad inputs caught, $missed missed"
[ "$missed" -eq 0 ]
