"""LEF and DEF reading for the placement checks. What cannot be read raises LayoutError."""

import re
from pathlib import Path


class LayoutError(Exception):
    pass


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        if not Path(path).is_file():
            raise LayoutError(f"missing LEF {path}")
        macro = None
        site = None
        pin = None
        properties = False
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("PROPERTYDEFINITIONS", "END") and words[-1] == "PROPERTYDEFINITIONS":
                properties = words[0] != "END"
                continue
            if properties:
                continue
            if words[0] == "MACRO":
                macro = {"name": words[1], "class": "", "size": None, "inputs": set()}
                macros[words[1]] = macro
            elif words[0] == "SITE" and macro is None:
                site = words[1]
            elif words[0] == "PIN" and macro is not None:
                pin = words[1]
            elif words[0] == "CLASS" and macro is not None and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro is not None:
                    macro["size"] = size
                elif site is not None:
                    sites[site] = size
            elif words[0] == "DIRECTION" and pin is not None and words[1] == "INPUT":
                macro["inputs"].add(pin)
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                macro["inputs"].discard(pin)
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif macro is not None and words[1] == macro["name"]:
                    if macro["size"] is None:
                        raise LayoutError(f"{path}: macro {macro['name']} has no SIZE")
                    macro = None
                elif site is not None and words[1] == site:
                    site = None
    if not macros:
        raise LayoutError("no macros in the LEF files")
    return macros, sites


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}\b", text, re.S | re.M)
    if match is None:
        return 0, []
    statements = [statement.split() for statement in match.group(2).split(";")]
    return int(match.group(1)), [words for words in statements if words]


def read_def(path):
    if not Path(path).is_file():
        raise LayoutError(f"missing DEF {path}")
    text = Path(path).read_text(errors="replace")
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if match is None:
        raise LayoutError(f"{path}: no UNITS line")
    dbu = 1.0 / int(match.group(1))

    rows = []
    for line in re.findall(r"^ROW .*$", text, re.M):
        words = line.split()
        if len(words) < 13 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
            raise LayoutError(f"{path}: unread row: {line}")
        rows.append({"site": words[2], "x": int(words[3]) * dbu, "y": int(words[4]) * dbu,
                     "count": int(words[7]) * int(words[9]), "step": int(words[11]) * dbu})

    count, statements = section(text, "COMPONENTS")
    components = []
    for words in statements:
        if words[0] != "-" or len(words) < 3:
            raise LayoutError(f"{path}: unread component: {' '.join(words[:8])}")
        component = {"name": words[1].replace("\\", ""), "master": words[2], "status": "UNPLACED"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise LayoutError(f"{path}: unread placement of {words[1]}")
                component["status"] = word
                component["x"] = int(words[index + 2]) * dbu
                component["y"] = int(words[index + 3]) * dbu
                component["orient"] = words[index + 5]
        components.append(component)
    if count == 0 or len(components) != count:
        raise LayoutError(f"{path}: {len(components)} components read, {count} declared")

    count, statements = section(text, "NETS")
    nets = {}
    for words in statements:
        if words[0] != "-":
            raise LayoutError(f"{path}: unread net: {' '.join(words[:8])}")
        # connections come before the first option, and routes hold ( x y ) points
        if "+" in words:
            words = words[:words.index("+")]
        members = []
        for index, word in enumerate(words):
            if word == "(" and index + 3 < len(words) and words[index + 3] == ")":
                members.append((words[index + 1].replace("\\", ""), words[index + 2]))
        nets[words[1]] = members
    if len(nets) != count:
        raise LayoutError(f"{path}: {len(nets)} nets read, {count} declared")
    return {"dbu": dbu, "rows": rows, "components": components, "nets": nets}


def footprint(component, macro):
    width, height = macro["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return width, height
