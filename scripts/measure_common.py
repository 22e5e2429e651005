import re
import sys
from pathlib import Path


class MeasureError(Exception):
    pass


def fail_to_measure(script, message):
    print(f"{script}: cannot measure: {message}")
    sys.exit(2)


def open_input(path):
    path = Path(path)
    if not path.is_file():
        raise MeasureError(f"no file {path}")
    return path


# LEF
def read_lef(paths):
    sites, cells = {}, {}
    for path in paths:
        text = open_input(path).read_text()
        for found in re.finditer(r"^\s*SITE\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(2))
            if size:
                sites[found.group(1)] = (float(size.group(1)), float(size.group(2)))
        for found in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = found.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            if not size or not kind:
                raise MeasureError(f"macro {name} in {path} has no SIZE or CLASS")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = (direction.group(1) if direction else "INOUT", use.group(1) if use else "SIGNAL")
            cells[name] = {
                "width": float(size.group(1)),
                "height": float(size.group(2)),
                "class": " ".join(kind.group(1).split()),
                "pins": pins,
            }
    if not cells:
        raise MeasureError(f"no MACRO in {' '.join(map(str, paths))}")
    return sites, cells


# DEF
SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS")


def def_statements(path, wanted, net_heads_only=True):
    """Yield (section, statement) for the wanted sections, a statement being the text up to its ';'."""
    section = None
    parts = []
    in_routing = False
    with open(open_input(path)) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if len(words) > 1 and words[0] in SECTIONS and words[1].isdigit():
                    section = words[0]
                    parts, in_routing = [], False
                elif words:
                    yield "HEADER", stripped
                continue
            if stripped == f"END {section}":
                section = None
                continue
            if section not in wanted:
                continue
            body = stripped
            if section == "NETS" and net_heads_only:
                if in_routing:
                    body = ""
                elif "+" in stripped:
                    body = stripped[:stripped.find("+")]
                    in_routing = True
            ends = stripped.endswith(";")
            if ends and body.endswith(";"):
                body = body[:-1]
            parts.append(body)
            if ends:
                yield section, " ".join(parts).strip()
                parts, in_routing = [], False


def unescape(name):
    return name.replace("\\", "")


def read_def(path, sections=("COMPONENTS",), net_heads_only=True):
    design = {"path": str(path), "units": None, "die": None, "rows": [], "components": {}, "pins": [],
              "blockages": [], "special": [], "nets": {}}
    for section, text in def_statements(path, sections, net_heads_only):
        if section == "HEADER":
            if text.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", text)]
                design["die"] = numbers
            elif text.startswith("ROW "):
                found = re.match(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?", text)
                if not found:
                    raise MeasureError(f"unparsed row: {text}")
                name, site, x, y, orient, count_x, count_y, step_x, step_y = found.groups()
                design["rows"].append({"name": name, "site": site, "x": int(x), "y": int(y), "count_x": int(count_x),
                                       "count_y": int(count_y), "step_x": int(step_x or 0), "step_y": int(step_y or 0)})
            continue
        if not text.startswith("-"):
            raise MeasureError(f"unparsed {section} statement: {text[:120]}")
        if section == "COMPONENTS":
            found = re.match(r"-\s+(\S+)\s+(\S+)", text)
            if not found:
                raise MeasureError(f"unparsed component: {text[:120]}")
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text)
            design["components"][found.group(1)] = {
                "master": found.group(2),
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else None,
            }
        elif section == "BLOCKAGES":
            if text.startswith("- PLACEMENT"):
                for rect in re.finditer(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
                    design["blockages"].append({"soft": "+ SOFT" in text or "+ PARTIAL" in text,
                                                "box": tuple(int(value) for value in rect.groups())})
        elif section == "PINS":
            design["pins"].append(text)
        elif section == "SPECIALNETS":
            design["special"].append(text)
        elif section == "NETS":
            found = re.match(r"-\s+(\S+)(.*)", text)
            design["nets"][found.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2))
    if design["units"] is None or design["die"] is None:
        raise MeasureError(f"{path} has no UNITS or DIEAREA")
    if "COMPONENTS" in sections and not design["components"]:
        raise MeasureError(f"{path} has no components")
    return design


def cell_box(component, cell, units):
    if component["status"] == "UNPLACED":
        return None
    width, height = cell["width"] * units, cell["height"] * units
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["x"], component["y"]
    return (x, y, x + round(width), y + round(height))


def core_box(design, sites):
    if not design["rows"]:
        raise MeasureError(f"{design['path']} has no rows")
    boxes = []
    for row in design["rows"]:
        if row["site"] not in sites:
            raise MeasureError(f"row {row['name']} uses site {row['site']}, which no LEF defines")
        width, height = sites[row["site"]]
        span_x = (row["count_x"] - 1) * row["step_x"] + round(width * design["units"]) if row["count_x"] > 1 else round(width * design["units"])
        span_y = (row["count_y"] - 1) * row["step_y"] + round(height * design["units"]) if row["count_y"] > 1 else round(height * design["units"])
        boxes.append((row["x"], row["y"], row["x"] + span_x, row["y"] + span_y))
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


def spacer_kind(master, cell):
    """'decap', 'fill' or None, from the LEF class and the kit's names."""
    if cell["class"] != "CORE SPACER":
        return None
    if master.startswith("sg13g2_decap_"):
        return "decap"
    if master.startswith("sg13g2_fill_"):
        return "fill"
    raise MeasureError(f"{master} is CORE SPACER but neither a decap nor a fill cell")


def is_macro(cell):
    return cell["class"].startswith("BLOCK")
