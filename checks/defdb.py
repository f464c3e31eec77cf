import re


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                    pin = None
                elif words[0] == "SIZE":
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"][pin] = {"direction": "", "use": ""}
                elif words[0] == "DIRECTION" and pin:
                    macros[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    macros[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


def _statements(text):
    return [part.strip() for part in text.split(";")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"units": 1000, "die": None, "components": {}, "pins": {}, "nets": {}, "rows": []}
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if match:
        design["units"] = int(match.group(1))
    scale = float(design["units"])
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if match:
        design["die"] = tuple(int(value) / scale for value in match.groups())
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if section:
        for statement in _statements(section.group(1)):
            if not statement.startswith("-"):
                continue
            words = statement.split()
            entry = {"cell": words[2], "status": None, "x": None, "y": None, "orient": None}
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
            if place:
                entry["status"] = place.group(1)
                entry["x"] = int(place.group(2)) / scale
                entry["y"] = int(place.group(3)) / scale
                entry["orient"] = place.group(4)
            design["components"][words[1]] = entry

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if section:
        for statement in _statements(section.group(1)):
            if not statement.startswith("-"):
                continue
            words = statement.split()
            entry = {"x": None, "y": None, "layer": None, "direction": None, "use": None}
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if place:
                entry["x"] = int(place.group(2)) / scale
                entry["y"] = int(place.group(3)) / scale
            layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
            if layer:
                entry["layer"] = layer.group(1)
            direction = re.search(r"\+\s+DIRECTION\s+(\S+)", statement)
            if direction:
                entry["direction"] = direction.group(1)
            use = re.search(r"\+\s+USE\s+(\S+)", statement)
            if use:
                entry["use"] = use.group(1)
            design["pins"][words[1]] = entry

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for statement in _statements(section.group(1)):
            if not statement.startswith("-"):
                continue
            name = statement.split()[1]
            head = statement.split("+", 1)[0]
            connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", statement))
            design["nets"][name] = {"connections": connections, "layers": layers}
    return design
