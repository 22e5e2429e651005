#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

# TARGETS
UTILIZATION = 0.53
ASPECT = 1.6
CHANNEL = 80.0            # between the pin edges of a macro pair
HALO = 20.0               # around macros on their other sides
MOUTH_DEPTH = 40.0        # soft blockage across each channel mouth
CORE_MARGIN = 30.24       # power ring between core and die; 63 sites and 8 rows
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
GRID = 0.005

SOUTH_SPAN = 500.0
NORTH_SPAN = 600.0
WEST_SPAN_MARGIN = 20.0   # kept free at both ends of the west band
PIN_PITCH_MIN = {"Metal2": 0.96, "Metal3": 0.84}

LB_MACRO = "RM_IHPSG13_1P_256x48_c2_bm_bist"
ACC_MACRO = "RM_IHPSG13_1P_256x64_c2_bm_bist"
STG_MACRO = LB_MACRO

# MACRO INSTANCES BY PATH
ROLES = {
    **{f"LB{i}": (LB_MACRO, rf"^u_linebuf\.g_lb\[{i}\]\.u_sram\.u_macro$") for i in range(8)},
    **{f"ACC{i}": (ACC_MACRO, rf"^u_acc4\.g_acc\[{i}\]\.u_sram\.u_macro$") for i in range(2)},
    **{f"STG{i}": (STG_MACRO, rf"^u_packer\.g_stg\[{i}\]\.u_sram\.u_macro$") for i in range(2)},
}

# PORTS BY EDGE
SOUTH_PORTS = ["pix_clk", "pix_rst_n", "px_valid", "px_ready", "px_data", "px_sof", "px_eol"]
NORTH_PORTS = ["m_axis_tdata", "m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "m_axis_tdest", "m_axis_tready"]
WEST_PORTS = [
    "apb_clk", "apb_rst_n", "apb_psel", "apb_penable", "apb_pwrite", "apb_paddr", "apb_pwdata",
    "apb_prdata", "apb_pready", "apb_pslverr", "irq", "test_mode", "scan_en", "mbist_en",
    "scan_in", "scan_out", "mbist_done", "mbist_fail",
]


def scan_twin(master):
    match = re.fullmatch(r"sg13g2_dfrbp(q?)_(\d)", master)
    return f"sg13g2_sdfrbp{match.group(1)}_{match.group(2)}" if match else None


def snap(value, step, mode="nearest"):
    count = value / step
    count = {"nearest": round(count), "down": math.floor(count + 1e-9), "up": math.ceil(count - 1e-9)}[mode]
    return round(count * step, 4)


def read_liberty_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def read_macro_lef(path):
    text = Path(path).read_text()
    name = re.search(r"^MACRO\s+(\S+)", text, re.M).group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    edges = {"bottom": 0, "top": 0, "left": 0, "right": 0}
    for pin in re.finditer(r"PIN (\S+)(.*?)END \1", text, re.S):
        if "USE SIGNAL" not in pin.group(2):
            continue
        for rect in re.finditer(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin.group(2)):
            x1, y1, x2, y2 = map(float, rect.groups())
            if y1 <= 0.0:
                edges["bottom"] += 1
            elif y2 >= height:
                edges["top"] += 1
            elif x1 <= 0.0:
                edges["left"] += 1
            elif x2 >= width:
                edges["right"] += 1
    sides = [side for side, count in edges.items() if count]
    if sides != ["bottom"]:
        sys.exit(f"floorplan: {name} has signal pins on {sides}; the stacks assume the bottom edge alone")
    return name, width, height


def read_netlist(path):
    instances = []
    connections = {}
    text = Path(path).read_text()
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for found in pattern.finditer(text):
        if found.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", found.group(3))
        instances.append((found.group(1), found.group(2).lstrip("\\"), [(pin, net.strip()) for pin, net in pins]))
        for pin, net in pins:
            connections[net.strip()] = connections.get(net.strip(), 0) + 1
    return instances, connections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, action="append")
    parser.add_argument("--macro-lef", required=True, action="append")
    parser.add_argument("--core", help="frozen core size W,H in um; default from the netlist")
    parser.add_argument("--roles", help="file of ROLE MASTER REGEX lines that replace the built-in table")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    roles = dict(ROLES)
    if args.roles:
        roles = {}
        for line in Path(args.roles).read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                role, master, regex = line.split()
                roles[role] = (master, regex)

    # AREA
    areas = read_liberty_areas(args.liberty)
    macros = {}
    for lef in args.macro_lef:
        name, width, height = read_macro_lef(lef)
        macros[name] = (width, height)

    cell_area = 0.0
    scan_flops = 0
    macro_area = 0.0
    unknown = set()
    # The layout removes synthesis buffers before placement (REMOVE_ABC_BUFFERS) and
    # gives every load of a tie cell its own tie.
    instances, connections = read_netlist(args.netlist)
    for master, name, pins in instances:
        if re.fullmatch(r"sg13g2_buf_\d+", master):
            continue
        copies = 1
        if re.fullmatch(r"sg13g2_tie(hi|lo)", master) and pins:
            copies = max(1, connections[pins[0][1]] - 1)
        if master in macros:
            macro_area += macros[master][0] * macros[master][1]
            continue
        twin = scan_twin(master)
        if twin:
            scan_flops += 1
            master = twin
        if master not in areas:
            unknown.add(master)
            continue
        cell_area += copies * areas[master]
    if unknown:
        sys.exit(f"floorplan: no Liberty area for {sorted(unknown)}")

    for role, (master, regex) in roles.items():
        hits = [name for cell, name, pins in instances if cell == master and re.search(regex, name)]
        if len(hits) != 1:
            sys.exit(f"floorplan: {role} matches {len(hits)} instances of {master} by {regex}")

    # OUTLINE
    # The block's outline is the die, so the aspect holds for the die: with the same ring
    # margin M on every side, W + 2M = ASPECT * (H + 2M) for a core of W x H, and
    # W * H = (cells + macros) / UTILIZATION. The core's height is snapped to rows and its
    # width then to the site nearest that aspect.
    if args.core:
        core_width, core_height = map(float, args.core.split(","))
    else:
        core_area = (cell_area + macro_area) / UTILIZATION
        offset = (ASPECT - 1.0) * 2 * CORE_MARGIN
        core_height = (-offset + math.sqrt(offset * offset + 4 * ASPECT * core_area)) / (2 * ASPECT)
        core_height = snap(core_height, ROW_HEIGHT)
        core_width = ASPECT * (core_height + 2 * CORE_MARGIN) - 2 * CORE_MARGIN
    core_width = snap(core_width, SITE_WIDTH)
    core_height = snap(core_height, ROW_HEIGHT)
    core = (CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + core_width, CORE_MARGIN + core_height)
    die = (0.0, 0.0, core[2] + CORE_MARGIN, core[3] + CORE_MARGIN)
    utilization = (cell_area + macro_area) / (core_width * core_height)

    # MACRO STACKS
    def row_y(offset, mode):
        return round(core[1] + snap(offset, ROW_HEIGHT, mode), 4)

    def site_x(offset, mode):
        return round(core[0] + snap(offset, SITE_WIDTH, mode), 4)

    placements = {}

    def stack(names, west, from_south):
        width, height = macros[roles[names[0]][0]]
        x = core[0] if west else site_x(core_width - width, "down")
        if from_south:
            y_offsets = []
            y = 0.0
            for index in range(len(names)):
                y_offsets.append(y)
                gap = CHANNEL if index % 2 == 0 else HALO
                y = snap(y + height + gap, ROW_HEIGHT, "up")
        else:
            top = snap(core_height - height, ROW_HEIGHT, "down")
            upper = top
            lower = snap(upper - CHANNEL - height, ROW_HEIGHT, "down")
            y_offsets = [lower, upper]
        for index, role in enumerate(names):
            # Pins are on the bottom edge: MX turns them up, so each pair faces its channel.
            facing_up = index % 2 == 0
            orient = ("MX" if facing_up else "R0") if west else ("R180" if facing_up else "MY")
            placements[role] = {
                "master": roles[role][0],
                "pattern": roles[role][1],
                "x": x,
                "y": round(core[1] + y_offsets[index], 4),
                "width": width,
                "height": height,
                "orient": orient,
                "pins": "top" if facing_up else "bottom",
            }

    stack(["LB0", "LB1", "LB2", "LB3"], west=True, from_south=True)
    stack(["LB4", "LB5", "LB6", "LB7"], west=False, from_south=True)
    stack(["ACC0", "ACC1"], west=True, from_south=False)
    stack(["STG0", "STG1"], west=False, from_south=False)

    boxes = {role: (p["x"], p["y"], p["x"] + p["width"], p["y"] + p["height"]) for role, p in placements.items()}
    for first in boxes:
        for second in boxes:
            a, b = boxes[first], boxes[second]
            if first < second and a[0] < b[2] and b[0] < a[2] and a[1] < b[3] + HALO - 1e-6 and b[1] < a[3] + HALO - 1e-6:
                sys.exit(f"floorplan: {first} and {second} are closer than the halo; the core is too small")
    for role, box in boxes.items():
        if box[0] < core[0] or box[1] < core[1] or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            sys.exit(f"floorplan: {role} leaves the core")

    # CHANNELS, HALOS AND MOUTHS
    channels = []
    for low, high in (("LB0", "LB1"), ("LB2", "LB3"), ("LB4", "LB5"), ("LB6", "LB7"), ("ACC0", "ACC1"), ("STG0", "STG1")):
        west = placements[low]["x"] <= core[0] + 1e-6
        inner = boxes[low][2] if west else boxes[low][0]
        channels.append({
            "macros": [low, high],
            "box": [boxes[low][0], boxes[low][3], boxes[low][2], boxes[high][1]],
            "mouth": [inner - MOUTH_DEPTH / 2, boxes[low][3], inner + MOUTH_DEPTH / 2, boxes[high][1]],
        })

    halos = []
    for role, box in boxes.items():
        west = box[0] <= core[0] + 1e-6
        x1, y1, x2, y2 = box
        strips = [[x2, y1 - HALO, x2 + HALO, y2 + HALO] if west else [x1 - HALO, y1 - HALO, x1, y2 + HALO]]
        if placements[role]["pins"] == "top":
            strips.append([x1, y1 - HALO, x2, y1])
        else:
            strips.append([x1, y2, x2, y2 + HALO])
        for strip in strips:
            clipped = [max(strip[0], core[0]), max(strip[1], core[1]), min(strip[2], core[2]), min(strip[3], core[3])]
            if clipped[2] - clipped[0] > 0.01 and clipped[3] - clipped[1] > 0.01:
                halos.append([round(value, 4) for value in clipped])

    # PIN SPANS
    west_edge = max(boxes[r][2] for r in ("LB0", "LB1", "LB2", "LB3")) + HALO
    east_edge = min(boxes[r][0] for r in ("LB4", "LB5", "LB6", "LB7")) - HALO
    north_west_edge = max(boxes[r][2] for r in ("ACC0", "ACC1")) + HALO
    north_east_edge = min(boxes[r][0] for r in ("STG0", "STG1")) - HALO
    band_low = max(boxes[r][3] for r in ("LB3", "LB7")) + HALO
    band_high = min(boxes[r][1] for r in ("ACC0", "STG0")) - HALO

    def span(low, high, length, count, layer, edge):
        centre = (low + high) / 2
        length = min(length, high - low)
        if length < count * PIN_PITCH_MIN[layer]:
            sys.exit(f"floorplan: {count} {edge} pins do not fit in {length:.1f} um")
        return [snap(centre - length / 2, GRID), snap(centre + length / 2, GRID)]

    bits = port_bits(args.netlist)
    pin_count = {side: sum(bits.get(port, 0) for port in ports)
                 for side, ports in (("south", SOUTH_PORTS), ("north", NORTH_PORTS), ("west", WEST_PORTS))}
    missing = [port for port in SOUTH_PORTS + NORTH_PORTS + WEST_PORTS if port not in bits]
    extra = [port for port in bits if port not in SOUTH_PORTS + NORTH_PORTS + WEST_PORTS]
    if missing or extra:
        sys.exit(f"floorplan: ports missing {missing}, without an edge {extra}")
    pins = {
        "south": {"layer": "Metal2", "ports": SOUTH_PORTS, "count": pin_count["south"],
                  "span": span(west_edge, east_edge, SOUTH_SPAN, pin_count["south"], "Metal2", "south"),
                  "column": [west_edge, east_edge]},
        "north": {"layer": "Metal2", "ports": NORTH_PORTS, "count": pin_count["north"],
                  "span": span(north_west_edge, north_east_edge, NORTH_SPAN, pin_count["north"], "Metal2", "north"),
                  "column": [north_west_edge, north_east_edge]},
        "west": {"layer": "Metal3", "ports": WEST_PORTS, "count": pin_count["west"],
                 "span": span(band_low + WEST_SPAN_MARGIN, band_high - WEST_SPAN_MARGIN, band_high - band_low,
                              pin_count["west"], "Metal3", "west"),
                 "column": [band_low, band_high]},
    }

    # OUTPUT
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    summary = {
        "netlist": str(args.netlist),
        "die": list(die),
        "core": list(core),
        "core_size": [core_width, core_height],
        "aspect": round(die[2] / die[3], 4),
        "core_aspect": round(core_width / core_height, 4),
        "die_area_um2": round(die[2] * die[3], 1),
        "cell_area_um2": round(cell_area, 1),
        "scan_flops": scan_flops,
        "macro_area_um2": round(macro_area, 1),
        "utilization": round(utilization, 4),
        "utilization_target": UTILIZATION,
        "aspect_target": ASPECT,
        "channel_um": CHANNEL,
        "halo_um": HALO,
        "macros": placements,
        "channels": channels,
        "halos": halos,
        "pins": pins,
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=2) + "\n")
    (out / "outline.mk").write_text(
        "export DIE_AREA = {:.2f} {:.2f} {:.2f} {:.2f}\n".format(*die)
        + "export CORE_AREA = {:.2f} {:.2f} {:.2f} {:.2f}\n".format(*core))
    (out / "macros.tcl").write_text(macro_tcl(placements, channels, halos))
    (out / "pins.tcl").write_text(pin_tcl(pins, die))
    print(f"floorplan: core {core_width:.2f} x {core_height:.2f} um, die {die[2]:.2f} x {die[3]:.2f} um "
          f"({die[2] * die[3]:.0f} um2, aspect {die[2] / die[3]:.4f}), "
          f"cells {cell_area:.0f} um2 ({scan_flops} flops as scan flops), macros {macro_area:.0f} um2, "
          f"utilization {100 * utilization:.2f}%")


def port_bits(netlist):
    text = Path(netlist).read_text()
    header = re.search(r"module\s+gavelo_bin\b.*?\);(.*?)endmodule", text, re.S)
    bits = {}
    for found in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\])?\s*([^;]+);", header.group(1), re.M):
        width = abs(int(found.group(3)) - int(found.group(4))) + 1 if found.group(2) else 1
        for name in found.group(5).split(","):
            bits[name.strip().lstrip("\\")] = width
    return bits


def macro_tcl(placements, channels, halos):
    lines = [
        "# Written by flow/floorplan.py from the netlist; rerun it rather than edit.",
        "set block [ord::get_db_block]",
        "",
        "proc find_macro {master pattern} {",
        "  set found {}",
        "  foreach inst [[ord::get_db_block] getInsts] {",
        r"    set name [string map {\\ {}} [$inst getName]]",
        "    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {",
        "      lappend found $inst",
        "    }",
        "  }",
        "  if {[llength $found] != 1} {",
        "    utl::error FLW 901 \"$pattern matches [llength $found] instances of $master\"",
        "  }",
        "  return [lindex $found 0]",
        "}",
        "",
        "# MACROS",
    ]
    for role, place in placements.items():
        lines.append(f"set macro({role}) [find_macro {place['master']} {{{place['pattern']}}}]")
        lines.append(f"place_macro -macro_name [$macro({role}) getName] -location {{{place['x']:.3f} {place['y']:.3f}}} "
                     f"-orientation {place['orient']} -exact")
        lines.append(f"$macro({role}) setPlacementStatus FIRM")
    lines += ["", "# CHANNELS", "set ::macro_channels {}"]
    for channel in channels:
        low, high = channel["macros"]
        box = " ".join(f"{v:.3f}" for v in channel["box"])
        lines.append(f"lappend ::macro_channels [list {low}_{high} {box} [$macro({low}) getName] [$macro({high}) getName]]")
    lines += ["", "# HALOS"]
    for box in halos:
        lines.append("odb::dbBlockage_create $block {} {} {} {}".format(*[f"[ord::microns_to_dbu {v:.3f}]" for v in box]))
    lines += ["", "# CHANNEL MOUTHS"]
    for channel in channels:
        lines.append("set blockage [odb::dbBlockage_create $block {} {} {} {}]".format(
            *[f"[ord::microns_to_dbu {v:.3f}]" for v in channel["mouth"]]))
        lines.append("$blockage setSoft")
    return "\n".join(lines) + "\n"


def pin_tcl(pins, die):
    lines = ["# Written by flow/floorplan.py from the netlist; rerun it rather than edit."]
    edge_name = {"south": "bottom", "north": "top", "west": "left"}
    for side, entry in pins.items():
        names = " ".join(f"{port} {port}[*]" for port in entry["ports"])
        lines.append(f"set_io_pin_constraint -pin_names [get_ports -quiet {{{names}}}] "
                     f"-region {edge_name[side]}:{entry['span'][0]:.3f}-{entry['span'][1]:.3f}")
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    main()
