#!/bin/bash
# patched copy of the sources for a late-change revision: eco_sources.sh REVISION FOLDER
set -euo pipefail
revision=$1
folder=$2

rm -rf "$folder"
mkdir -p "$folder/eco/$revision"
cp -r rtl macros tb tests model design.json "$folder"/
if [ -d "eco/$revision/cases" ]; then
    cp -r "eco/$revision/cases" "$folder/eco/$revision/"
fi

# both patches are diffs against the repository root, and a revision that plays the base runs has no
# bench patch
for part in rtl bench; do
    if [ "$part" = rtl ] || [ -f "eco/$revision/$part.patch" ]; then
        patch -d "$folder" -p1 --batch --no-backup-if-mismatch < "eco/$revision/$part.patch"
    fi
done

# paths in the patched design.json name the copy, counted from the repository root
python3 - "$folder" <<'PY'
import json
import sys

folder = sys.argv[1]
copied = ("rtl/", "macros/", "tb/", "tests/", "model/", "eco/")


def moved(value):
    if isinstance(value, str) and value.startswith(copied):
        return folder + "/" + value
    if isinstance(value, list):
        return [moved(item) for item in value]
    if isinstance(value, dict):
        return {key: moved(item) for key, item in value.items()}
    return value


path = folder + "/design.json"
with open(path) as handle:
    design = json.load(handle)
for key in ("files", "inc", "model"):
    if key in design:
        design[key] = moved(design[key])
for key in ("files", "inc", "data"):
    if key in design.get("bench", {}):
        design["bench"][key] = moved(design["bench"][key])
with open(path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
PY
