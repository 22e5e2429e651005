#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from measure_common import MeasureError, cell_box, fail_to_measure, is_macro, read_def, read_lef, spacer_kind, unescape

AREA_SHARE = 2.0       # percent of the routed cell area
REACH = 150.0          # um, cell centre to the nearest group outline
LINK = 15.0            # um between outlines of cells of one group
GROUP = {"scan flop": 2, "clock gate": 1, "gate": 6}   # least of each kind in a group
SPARE_NAME = re.compile(r"spare", re.I)
CLOCK_PINS = {"CLK"}
APB_CLOCK_PORT = "apb_clk"
APB_GROUPS = 2         # least groups with the expected APB flops


def kind_of(master):
    if master.startswith("sg13g2_sdf"):
        return "scan flop"
    if re.match(r"sg13g2_s?lgcp", master):
        return "clock gate"
    if master.startswith("sg13g2_tie"):
        return "tie"
    if re.match(r"sg13g2_(df|dl[hl])", master):
        return "other register"
    return "gate"


def outline_gap(first, second):
    dx = max(0, max(first[0], second[0]) - min(first[2], second[2]))
    dy = max(0, max(first[1], second[1]) - min(first[3], second[3]))
    return math.hypot(dx, dy)


def group_cells(boxes, link):
    names = sorted(boxes)
    parent = {name: name for name in names}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if outline_gap(boxes[first], boxes[second]) <= link:
                parent[root(second)] = root(first)
    groups = {}
    for name in names:
        groups.setdefault(root(name), []).append(name)
    return list(groups.values())


def main():
    parser = argparse.ArgumentParser(description="Spare-cell groups: composition, tied inputs, area share and reach.")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--map", required=True, help="spare-cell map to write")
    parser.add_argument("--clock-map", help="map of the spare flops and their clock nets to write")
    parser.add_argument("--use-column", action="store_true",
                        help="add to the clock map how a metal-only change brings each flop into use")
    parser.add_argument("--expect-apb-flops", type=int, default=0, metavar="N",
                        help=f"fail unless {APB_GROUPS} groups each hold N free spare flops on the APB clock")
    args = parser.parse_args()

    try:
        sites, cells = read_lef(args.lef)
        design = read_def(args.layout, sections=("COMPONENTS", "NETS", "SPECIALNETS"))
        units = design["units"]
        boxes, masters = {}, {}
        for name, component in design["components"].items():
            cell = cells.get(component["master"])
            if cell is None:
                raise MeasureError(f"no LEF for {component['master']} ({name})")
            if is_macro(cell) or spacer_kind(component["master"], cell):
                continue
            box = cell_box(component, cell, units)
            if box is None:
                raise MeasureError(f"{name} is not placed")
            boxes[name] = tuple(value / units for value in box)
            masters[name] = component["master"]
    except MeasureError as error:
        fail_to_measure("measure_spares", error)

    spares = {name: box for name, box in boxes.items() if SPARE_NAME.search(unescape(name))}
    if not spares:
        fail_to_measure("measure_spares", f"no standard cell with 'spare' in its name in {args.layout}")

    # CONNECTIONS
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    supplies = set()
    for text in design["special"]:
        found = re.match(r"-\s+(\S+)(.*?)(\+|$)", text)
        supplies.add(found.group(1))
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2)):
            if instance not in ("*", "PIN"):
                pin_net[(instance, pin)] = found.group(1)
    tie_nets = set(supplies)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if kind_of(masters.get(instance, "")) == "tie" and cells[masters[instance]]["pins"].get(pin, ("",))[0] == "OUTPUT":
                tie_nets.add(net)

    # SPARES IN USE
    # A spare whose input leaves its tie cell, or whose output drives other logic, has been
    # wired in by a metal change: it counts as logic from then on.
    floating, in_use = [], {}
    for name in spares:
        master = masters[name]
        if kind_of(master) == "tie":
            continue
        for pin, (direction, use) in cells[master]["pins"].items():
            if use in ("POWER", "GROUND"):
                continue
            net = pin_net.get((name, pin))
            if direction == "INPUT":
                if net is None:
                    floating.append(f"{unescape(name)}/{pin}")
                elif pin not in CLOCK_PINS and net not in tie_nets:
                    in_use.setdefault(name, f"{pin} on {unescape(net)}")
            elif direction == "OUTPUT" and net is not None:
                loads = [instance for instance, other in design["nets"].get(net, []) if instance != name and instance != "PIN"]
                if any(instance not in spares for instance in loads):
                    in_use.setdefault(name, f"{pin} drives {unescape(net)}")

    # GROUPS
    # A group is named by the number after "spare" where every spare cell has one, else it is
    # the cells that lie within the link distance of one another.
    numbered = {name: re.match(r"^(.*?spare\D*?\d+)", unescape(name), re.I) for name in spares}
    if all(numbered.values()):
        by_name = {}
        for name, found in numbered.items():
            by_name.setdefault(found.group(1), []).append(name)
        labels = sorted(by_name, key=lambda label: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", label)])
        groups = [by_name[label] for label in labels]
    else:
        groups = group_cells(spares, LINK)
        # A tie cell that legalization moved away joins the nearest group.
        lone = [members for members in groups if all(kind_of(masters[m]) == "tie" for m in members)]
        groups = [members for members in groups if members not in lone]
        for members in lone:
            if groups:
                nearest = min(groups, key=lambda other: min(outline_gap(spares[a], spares[b]) for a in members for b in other))
                nearest.extend(members)
        groups.sort(key=lambda members: (round(min(spares[m][1] for m in members)), min(spares[m][0] for m in members)))
        labels = [f"group_{number}" for number in range(1, len(groups) + 1)]
    all_groups = groups
    groups = [[member for member in members if member not in in_use] for members in all_groups]
    full_sets = sum(1 for members, free in zip(all_groups, groups) if len(members) == len(free))
    outlines, short = [], []
    for members in groups:
        if not members:
            outlines.append(None)
            short.append((labels[len(outlines) - 1], {}))
            continue
        outline = (min(spares[m][0] for m in members), min(spares[m][1] for m in members),
                   max(spares[m][2] for m in members), max(spares[m][3] for m in members))
        outlines.append(outline)
        counts = {}
        for member in members:
            kind = kind_of(masters[member])
            counts[kind] = counts.get(kind, 0) + 1
        missing = {kind: least for kind, least in GROUP.items() if counts.get(kind, 0) < least}
        if missing:
            short.append((labels[len(outlines) - 1], counts))

    # AREA
    def area(name):
        cell = cells[masters[name]]
        return cell["width"] * cell["height"]

    cell_area = sum(area(name) for name in boxes)
    spare_area = sum(area(name) for name in spares if name not in in_use)
    share = 100 * spare_area / cell_area

    # REACH
    farthest, farthest_cell, beyond = 0.0, None, 0
    for name, box in boxes.items():
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        point = (centre[0], centre[1], centre[0], centre[1])
        distance = min(outline_gap(point, outline) for outline in outlines if outline is not None)
        if distance > farthest:
            farthest, farthest_cell = distance, name
        beyond += distance > REACH

    # MAP
    lines = [f"# Spare-cell map of {args.layout}, written by scripts/measure_spares.py",
             "# group  group_x_um  group_y_um  instance  master  x_um  y_um"]
    for label, members, outline in zip(labels, all_groups, outlines):
        if outline is None:
            continue
        centre = ((outline[0] + outline[2]) / 2, (outline[1] + outline[3]) / 2)
        for member in sorted(members, key=lambda m: (spares[m][1], spares[m][0])):
            lines.append(f"{label}  {centre[0]:.2f}  {centre[1]:.2f}  {unescape(member)}  {masters[member]}  "
                         f"{spares[member][0]:.2f}  {spares[member][1]:.2f}")
    Path(args.map).parent.mkdir(parents=True, exist_ok=True)
    Path(args.map).write_text("\n".join(lines) + "\n")

    # CLOCKS
    # A flop's clock net is found by walking back from its clock pin through the tree's
    # buffers and inverters. The ports behind that net, through one more cell such as the
    # clock mux, tell whether it carries the APB clock.
    driver = {}
    ports = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                ports.setdefault(net, set()).add(pin)
            elif instance in masters and cells[masters[instance]]["pins"].get(pin, ("",))[0] == "OUTPUT":
                driver[net] = instance

    def signal_inputs(instance):
        pins = cells[masters[instance]]["pins"]
        return [pin for pin, (direction, use) in pins.items() if direction == "INPUT" and use not in ("POWER", "GROUND")]

    def tree_root(net):
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            inputs = signal_inputs(driver[net])
            if len(inputs) != 1 or (driver[net], inputs[0]) not in pin_net:
                break
            net = pin_net[(driver[net], inputs[0])]
        return net

    def ports_behind(net):
        found = set(ports.get(net, ()))
        if net in driver:
            for pin in signal_inputs(driver[net]):
                if (driver[net], pin) in pin_net:
                    found |= ports.get(tree_root(pin_net[(driver[net], pin)]), set())
        return found

    group_of = {member: label for label, members in zip(labels, all_groups) for member in members}
    spare_flops = sorted((name for name in spares if kind_of(masters[name]) == "scan flop"), key=unescape)
    clock_of, per_clock, apb_free = {}, {}, {}
    for name in spare_flops:
        pin = next((pin for pin in cells[masters[name]]["pins"] if pin in CLOCK_PINS), None)
        if pin is None or (name, pin) not in pin_net:
            continue
        root = tree_root(pin_net[(name, pin)])
        clock_of[name] = (root, pin_net[(name, pin)])
        per_clock[root] = per_clock.get(root, 0) + 1
        if APB_CLOCK_PORT in ports_behind(root) and name not in in_use:
            apb_free.setdefault(group_of[name], []).append(name)
    apb_labels = [label for label in labels if label in apb_free]
    if args.clock_map:
        lines = [f"# Spare flops and their clock nets in {args.layout}, written by scripts/measure_spares.py",
                 "# group  instance  master  clock_net  pin_net" + ("  use" if args.use_column else "")]
        for name in sorted(clock_of, key=lambda member: (labels.index(group_of[member]), unescape(member))):
            root, leaf = clock_of[name]
            line = f"{group_of[name]}  {unescape(name)}  {masters[name]}  {unescape(root)}  {unescape(leaf)}"
            if args.use_column:
                # A clock pin on a tie cell's net is off the tree: the change moves it to a leaf net.
                tied = root in driver and masters[driver[root]].startswith("sg13g2_tie")
                line += "  move CLK to the nearest pix_clk leaf net, then connect D and Q" if tied else "  connect D and Q"
            lines.append(line)
        Path(args.clock_map).parent.mkdir(parents=True, exist_ok=True)
        Path(args.clock_map).write_text("\n".join(lines) + "\n")

    # REPORT
    kinds = {}
    for name in spares:
        if name in in_use:
            continue
        kind = kind_of(masters[name])
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"layout: {args.layout}")
    grouping = "name" if all(numbered.values()) else "position"
    print(f"  spare cells {len(spares) - len(in_use)} free in {len(groups)} groups, grouped by {grouping}: "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
    print(f"  spare area {spare_area:.0f} um2 of {cell_area:.0f} um2 of cells (decap and fill left out), {share:.2f}%")
    print(f"  farthest cell {farthest:.1f} um from a group ({unescape(farthest_cell) if farthest_cell else 'none'}), "
          f"{beyond} cells beyond {REACH:.0f} um")
    print(f"  map: {args.map}")
    print(f"  spare cells in use, counted as logic: {len(in_use)}")
    for name in sorted(in_use, key=lambda member: unescape(member)):
        print(f"    {unescape(name)} ({masters[name]}, {group_of[name]}): {in_use[name]}")
    print(f"  groups that keep a full set: {full_sets} of {len(all_groups)}")
    print("  spare flops by clock net: " + (", ".join(f"{unescape(net)} {count}" for net, count in sorted(per_clock.items()))
                                          or "none"))
    if apb_free:
        apb_nets = sorted({unescape(clock_of[name][0]) for members in apb_free.values() for name in members})
        print(f"  apb clock flops: {sum(len(members) for members in apb_free.values())} free in groups "
              + ", ".join(apb_labels)
              + f" (clock net {', '.join(apb_nets)}, behind port {APB_CLOCK_PORT})")
    else:
        print(f"  apb clock flops: none behind port {APB_CLOCK_PORT}")
    if args.clock_map:
        print(f"  clock map: {args.clock_map}")

    failures = []
    if share < AREA_SHARE:
        failures.append(f"spare area {share:.2f}% of the cell area, target at least {AREA_SHARE:.0f}%")
    if beyond:
        failures.append(f"{beyond} cells lie farther than {REACH:.0f} um from a spare group")
    if short:
        needed = ", ".join(f"{least} {kind}{'s' if least > 1 else ''}" for kind, least in GROUP.items())
        failures.append(f"{len(short)} groups hold fewer than the {needed} that a group needs, "
                        f"such as {short[0][0]} with {short[0][1]}")
    if floating:
        failures.append(f"{len(floating)} spare inputs are unconnected, such as {floating[:3]}")
    if args.expect_apb_flops > 0:
        holding = [label for label in apb_labels if len(apb_free[label]) >= args.expect_apb_flops]
        if len(holding) < APB_GROUPS:
            failures.append(f"{len(holding)} groups hold {args.expect_apb_flops} free spare flops on the APB clock, "
                            f"at least {APB_GROUPS} expected")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print("SPARE CELLS FAIL")
        sys.exit(1)
    print(f"SPARE CELLS PASS: {share:.2f}% of the cell area (at least {AREA_SHARE:.0f}%), every cell within {REACH:.0f} um of a group")


if __name__ == "__main__":
    main()
