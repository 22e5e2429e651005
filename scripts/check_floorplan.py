#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

# The block's outline is the die: its aspect and area are the specification's outline goals.
DIE_ASPECT = (1.592, 1.608)
DIE_AREA = (3025000.0, 3045000.0)
UTILIZATION = 0.53
UTILIZATION_TOLERANCE = 0.01   # the floorplanned netlist, before placement adds buffers
HALO = 20.0
CHANNEL = (80.0, 85.0)         # rows snap the channel up by less than one row
CHAIN_COUNT = 8
TOP_SIGNAL_LAYER = "Metal5"
SIDES = {
    "south": ("Metal2", r"^(pix_clk|pix_rst_n|px_\w+)"),
    "north": ("Metal2", r"^m_axis_\w+"),
    "west": ("Metal3", r"^(apb_\w+|irq|test_mode|scan_\w+|mbist_\w+)"),
}


def read_lef(paths):
    layers, sizes, pin_edges, sites = [], {}, {}, {}
    for path in paths:
        text = Path(path).read_text()
        for found in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            sites[found.group(1)] = tuple(map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(2)).groups()))
        for found in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
            if re.search(r"TYPE\s+ROUTING", found.group(2)):
                layers.append(found.group(1))
        for found in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = found.groups()
            width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
            sizes[name] = (width, height, "CLASS BLOCK" in body)
            if "CLASS BLOCK" in body:
                edges = set()
                for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                    if "USE SIGNAL" in pin.group(2):
                        for rect in re.finditer(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin.group(2)):
                            y1, y2 = float(rect.group(2)), float(rect.group(4))
                            edges.add("bottom" if y1 <= 0 else "top" if y2 >= height else "side")
                pin_edges[name] = edges
    return layers, sizes, pin_edges, sites


def read_def(path, sites):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for found in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)\s+\d+", text, re.M):
        site = found.group(1)
        x, y, count_x, step_x = map(int, found.groups()[1:])
        rows.append((x / units, y / units, (x + count_x * step_x) / units, y / units + sites[site][1]))

    def section(name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.S | re.M)
        return found.group(1) if found else ""

    components = {}
    for entry in section("COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            components[name.replace("\\", "")] = (master, status, int(x) / units, int(y) / units, orient)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)", entry).group(1)
            components[name.replace("\\", "")] = (re.search(r"-\s+\S+\s+(\S+)", entry).group(1), "UNPLACED", 0, 0, "N")

    pins = {}
    for entry in section("PINS").split(";"):
        found = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not found:
            continue
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        pins[found.group(1).replace("\\", "")] = {
            "net": found.group(2).replace("\\", ""),
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "at": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
        }

    nets = {}
    routed_layers = set()
    for entry in section("NETS").split(";"):
        found = re.search(r"-\s+(\S+)", entry)
        if not found:
            continue
        head = entry.split("+")[0]
        nets[found.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        routed_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets, "routed_layers": routed_layers}


def box_of(component, sizes):
    master, status, x, y, orient = component
    width, height, _ = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_side(master_edges, orient):
    if master_edges != {"bottom"}:
        return None
    return {"N": "bottom", "FN": "bottom", "S": "top", "FS": "top"}.get(orient)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--routing", required=True)
    parser.add_argument("--utilization", type=float, default=UTILIZATION,
                        help="planned share of the core, as a fraction, for a netlist on a frozen outline")
    args = parser.parse_args()

    failures = []
    notes = []
    layers, sizes, pin_edges, sites = read_lef(args.lef)
    placed = read_def(args.placed, sites)
    floorplan = read_def(args.floorplan_def, sites)

    unknown = {c[0] for c in list(placed["components"].values()) + list(floorplan["components"].values()) if c[0] not in sizes}
    if unknown:
        sys.exit(f"FLOORPLAN CHECK FAIL: no LEF size for {sorted(unknown)[:5]}")
    if not placed["rows"] or not floorplan["rows"]:
        sys.exit("FLOORPLAN CHECK FAIL: a DEF has no rows")

    # OUTLINE AND UTILIZATION
    core = (min(r[0] for r in floorplan["rows"]), min(r[1] for r in floorplan["rows"]),
            max(r[2] for r in floorplan["rows"]), max(r[3] for r in floorplan["rows"]))
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = core_width / core_height
    die = floorplan["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    die_aspect = die_width / die_height
    if not DIE_ASPECT[0] <= die_aspect <= DIE_ASPECT[1]:
        failures.append(f"die aspect {die_aspect:.4f} ({die_width:.2f} x {die_height:.2f} um), "
                        f"goal {DIE_ASPECT[0]} to {DIE_ASPECT[1]}")
    if not DIE_AREA[0] <= die_width * die_height <= DIE_AREA[1]:
        failures.append(f"die area {die_width * die_height:.0f} um2, goal {DIE_AREA[0]:.0f} to {DIE_AREA[1]:.0f}")

    def utilization(design):
        cells = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in design["components"].values() if not sizes[c[0]][2])
        macros = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in design["components"].values() if sizes[c[0]][2])
        return (cells + macros) / (core_width * core_height), cells, macros

    planned, cell_area, macro_area = utilization(floorplan)
    if abs(planned - args.utilization) > UTILIZATION_TOLERANCE:
        failures.append(f"floorplan utilization {100 * planned:.2f}%, target {100 * args.utilization:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f}")
    scan_in_floorplan = sum(1 for c in floorplan["components"].values() if re.match(r"sg13g2_sdfrbp", c[0]))
    plain_in_floorplan = sum(1 for c in floorplan["components"].values() if re.match(r"sg13g2_dfrbp", c[0]))
    if plain_in_floorplan:
        failures.append(f"{plain_in_floorplan} flops of the floorplan are not scan flops")
    placed_util = utilization(placed)[0]
    notes.append(f"die {die_width:.2f} x {die_height:.2f} um, aspect {die_aspect:.4f}; "
                 f"core {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}; utilization {100 * planned:.2f}% "
                 f"at the floorplan ({cell_area:.0f} um2 of cells with {scan_in_floorplan} scan flops, {macro_area:.0f} um2 of macros), "
                 f"{100 * placed_util:.2f}% placed")

    # MACROS
    macros = {name: c for name, c in placed["components"].items() if sizes[c[0]][2]}
    boxes = {name: box_of(c, sizes) for name, c in macros.items()}
    sides = {}
    for name, component in macros.items():
        side = pin_side(pin_edges[component[0]], component[4])
        if side is None:
            failures.append(f"macro {name} in orientation {component[4]} has no pin edge facing up or down")
            continue
        sides[name] = side
        if component[1] not in ("FIXED", "COVER"):
            failures.append(f"macro {name} is {component[1]}, not fixed")

    for name, side in sides.items():
        box = boxes[name]
        partner = None
        for other, other_box in boxes.items():
            if other == name or other_box[0] >= box[2] or box[0] >= other_box[2]:
                continue
            gap = other_box[1] - box[3] if side == "top" else box[1] - other_box[3]
            if gap >= 0 and (partner is None or gap < partner[1]):
                partner = (other, gap)
        if partner is None:
            failures.append(f"macro {name} has its pins to the {side} and no macro across a channel")
            continue
        other, gap = partner
        facing = sides.get(other) == ("bottom" if side == "top" else "top")
        if not (CHANNEL[0] - 0.01 <= gap <= CHANNEL[1]) or not facing:
            failures.append(f"macro {name} pins {side}: {other} at {gap:.2f} um, "
                            f"{'facing' if facing else 'not facing'}; a channel of {CHANNEL[0]:.0f} um between facing pin edges is required")

    # Cells keep off the macros by the halo, except in the channel on the pin side.
    keepouts = []
    for name, side in sides.items():
        x1, y1, x2, y2 = boxes[name]
        keepouts.append((name, (x1 - HALO, y1 if side == "bottom" else y1 - HALO, x2 + HALO, y2 if side == "top" else y2 + HALO)))
    intruders = []
    for name, component in placed["components"].items():
        if sizes[component[0]][2] or component[1] == "UNPLACED":
            continue
        cx1, cy1, cx2, cy2 = box_of(component, sizes)
        for macro, (kx1, ky1, kx2, ky2) in keepouts:
            if cx1 < kx2 - 0.005 and kx1 < cx2 - 0.005 and cy1 < ky2 - 0.005 and ky1 < cy2 - 0.005:
                intruders.append(f"{name} in the keep-out of {macro}")
    if intruders:
        failures.append(f"{len(intruders)} cells inside macro keep-outs, such as {intruders[:3]}")
    unplaced = [name for name, c in placed["components"].items() if c[1] == "UNPLACED"]
    if unplaced:
        failures.append(f"{len(unplaced)} cells unplaced, such as {unplaced[:3]}")

    # PINS
    die = placed["die"]
    centre_y = (core[1] + core[3]) / 2
    counts = defaultdict(int)
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        x, y = pin["at"]
        side = "south" if abs(y - die[1]) < 1 else "north" if abs(y - die[3]) < 1 else \
            "west" if abs(x - die[0]) < 1 else "east" if abs(x - die[2]) < 1 else "inside"
        expected = [edge for edge, (layer, pattern) in SIDES.items() if re.match(pattern, name)]
        if len(expected) != 1 or side != expected[0]:
            failures.append(f"pin {name} on the {side} edge, expected {expected}")
            continue
        counts[side] += 1
        if pin["layer"] != SIDES[side][0]:
            failures.append(f"pin {name} on {pin['layer']}, expected {SIDES[side][0]}")
        if layers.index(pin["layer"]) > layers.index(TOP_SIGNAL_LAYER):
            failures.append(f"pin {name} above {TOP_SIGNAL_LAYER}")
        for macro, box in boxes.items():
            in_half = (box[1] < centre_y) if side == "south" else (box[3] > centre_y) if side == "north" else box[0] < (core[0] + core[2]) / 2
            if not in_half:
                continue
            if side in ("south", "north") and box[0] - HALO < x < box[2] + HALO:
                failures.append(f"pin {name} at x {x:.2f} lies in front of {macro} or its halo")
            if side == "west" and box[1] - HALO < y < box[3] + HALO:
                failures.append(f"pin {name} at y {y:.2f} lies beside {macro} or its halo")
    notes.append("pins: " + ", ".join(f"{count} {side}" for side, count in sorted(counts.items())))

    # SCAN CHAINS
    loads = defaultdict(list)
    for net, connections in placed["nets"].items():
        for inst, pin in connections:
            loads[net].append((inst, pin))
    outputs = {}
    for net, connections in placed["nets"].items():
        for inst, pin in connections:
            if pin in ("Q", "X", "Y"):
                outputs[(inst, pin)] = net
    port_of_net = {pin["net"]: name for name, pin in placed["pins"].items()}
    scan_flops = {name for name, c in placed["components"].items() if re.match(r"sg13g2_sdfrbp", c[0])}
    # Repair may put buffer and inverter trees between a flop and the next scan input.
    def next_steps(net):
        found = []
        frontier = [net]
        visited = set()
        while frontier:
            current = frontier.pop()
            if current in visited:
                continue
            visited.add(current)
            if port_of_net.get(current, "").startswith("scan_out["):
                found.append(("out", port_of_net[current]))
            for inst, pin in loads[current]:
                if pin == "SCD" and inst in scan_flops:
                    found.append(("flop", inst))
                elif pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate|and2)", placed["components"].get(inst, ("",))[0]):
                    driven = outputs.get((inst, "X")) or outputs.get((inst, "Y"))
                    if driven:
                        frontier.append(driven)
        return found

    lengths = []
    seen = set()
    for chain in range(CHAIN_COUNT):
        net = placed["pins"].get(f"scan_in[{chain}]", {}).get("net")
        if net is None:
            failures.append(f"no port scan_in[{chain}]")
        members = []
        ended = False
        while net is not None:
            steps = next_steps(net)
            if len(steps) != 1:
                failures.append(f"chain {chain} forks or stops after {len(members)} flops at net {net}: {steps[:3]}")
                break
            kind, name = steps[0]
            if kind == "out":
                ended = name == f"scan_out[{chain}]"
                if not ended:
                    failures.append(f"chain {chain} ends at {name}")
                break
            if name in seen:
                failures.append(f"chain {chain} loops at {name}")
                break
            seen.add(name)
            members.append(name)
            net = outputs.get((name, "Q"))
        lengths.append(len(members))
        if ended and members and re.search(r"(^|\.)stage1(\[\d+\])?(\$|$)", members[-1]):
            failures.append(f"chain {chain} ends on a synchronizer's first stage {members[-1]}")
    if len(lengths) != CHAIN_COUNT or max(lengths) - min(lengths) > 1:
        failures.append(f"chain lengths {lengths} are not balanced to one flop")
    if len(seen) != len(scan_flops):
        failures.append(f"{len(scan_flops) - len(seen)} of {len(scan_flops)} scan flops are in no chain")
    notes.append(f"chains {lengths}, {len(seen)} of {len(scan_flops)} scan flops")

    # ROUTING LAYERS
    top = layers.index(TOP_SIGNAL_LAYER)
    settings = Path(args.config).read_text() + Path(args.routing).read_text()
    for found in re.finditer(r"(MIN|MAX)_ROUTING_LAYER\s*\??=\s*(\S+)", settings):
        if found.group(2) not in layers or layers.index(found.group(2)) > top:
            failures.append(f"{found.group(1)}_ROUTING_LAYER is {found.group(2)}")
    ranges = re.findall(r"set_routing_layers\s+.*?-signal\s+(\S+)-(\S+)", settings)
    if not ranges:
        failures.append("no set_routing_layers -signal in the routing settings")
    for low, high in ranges:
        if high not in layers or layers.index(high) > top:
            failures.append(f"signal routing reaches {high}")
    above = sorted(layer for layer in placed["routed_layers"] if layer in layers and layers.index(layer) > top)
    if above:
        failures.append(f"signal wires on {above}")

    for note in notes:
        print(f"  {note}")
    if failures:
        print(f"FLOORPLAN CHECK FAIL: {len(failures)} problems")
        for failure in failures:
            print(f"  {failure}")
        sys.exit(1)
    print("FLOORPLAN CHECK PASS")


if __name__ == "__main__":
    main()
