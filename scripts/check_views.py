#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from pathlib import Path

# The fast corner's cells take less than half the slow corner's time, so a fast view whose
# clock-to-output is not well below the slow one was written with the slow corner loaded.
FAST_RATIO = 0.8
SUPPLIES = ["VDD", "VSS"]
SIGNAL_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
CLOCK_ARCS = {"rising_edge", "falling_edge"}
CHECK_ARCS = {"setup_rising", "setup_falling", "hold_rising", "hold_falling"}
# The models of the test modes must let a chip time its scan chains through the block.
TEST_MODES = {"shift", "capture"}
CORNERS = ("slow", "fast")


class CannotRead(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CannotRead(f"{path}: {error.strerror}")


# NETLIST
def netlist_ports(path, top):
    """{port bit: direction} of the top module."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", read_text(path), flags=re.S)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CannotRead(f"{path}: no module {top}")
    ports = {}
    declaration = re.compile(r"\b(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);")
    for direction, high, low, names in declaration.findall(match.group(1)):
        for name in (part.strip() for part in names.split(",")):
            if not re.fullmatch(r"[A-Za-z_]\w*", name):
                raise CannotRead(f"{path}: port declaration '{name}' not understood")
            if high == "":
                ports[name] = direction
                continue
            step = 1 if int(low) <= int(high) else -1
            for bit in range(int(low), int(high) + step, step):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise CannotRead(f"{path}: module {top} declares no ports")
    return ports


# LEF
def lef_pins(path, top):
    """{pin: {"direction", "use", "layers"}} of the macro."""
    text = re.sub(r"#[^\n]*", "", read_text(path))
    match = re.search(rf"^\s*MACRO\s+{re.escape(top)}\s*$(.*?)^\s*END\s+{re.escape(top)}\s*$", text, re.S | re.M)
    if not match:
        raise CannotRead(f"{path}: no MACRO {top}")
    pins = {}
    pin_block = re.compile(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", re.S | re.M)
    for name, body in pin_block.findall(match.group(1)):
        direction = re.search(r"\bDIRECTION\s+(\w+)\s*;", body)
        use = re.search(r"\bUSE\s+(\w+)\s*;", body)
        layers = set(re.findall(r"\bLAYER\s+(\S+)\s*;", re.sub(r"\bANTENNA\w+[^;]*;", "", body)))
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1).upper() if use else "SIGNAL", "layers": layers}
    if not pins:
        raise CannotRead(f"{path}: MACRO {top} has no pins")
    return pins


# LIBERTY
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise CannotRead(f"{path}: unreadable text near offset {position}")
            return
        position = match.end()
        if match.group(1) is not None:
            yield ("word", match.group(1)[1:-1])
        elif match.group(2) is not None:
            yield ("mark", match.group(2))
        elif match.group(3) is not None:
            yield ("word", match.group(3))


def parse_liberty(path):
    tokens = list(liberty_tokens(read_text(path), path))
    root = Group("file", [])
    stack = [root]
    index = 0

    def take():
        nonlocal index
        if index >= len(tokens):
            raise CannotRead(f"{path}: ends inside a group")
        index += 1
        return tokens[index - 1]

    while index < len(tokens):
        kind, value = take()
        if kind == "mark" and value == "}":
            if len(stack) == 1:
                raise CannotRead(f"{path}: unbalanced '}}'")
            stack.pop()
            continue
        if kind == "mark" and value == ";":
            continue
        if kind != "word":
            raise CannotRead(f"{path}: unexpected '{value}'")
        mark = take()
        if mark == ("mark", ":"):
            words = []
            while True:
                next_kind, next_value = take()
                if (next_kind, next_value) == ("mark", ";"):
                    break
                if next_kind == "mark" and next_value == "}":
                    index -= 1
                    break
                words.append(next_value)
            stack[-1].attributes[value] = " ".join(words)
        elif mark == ("mark", "("):
            args = []
            while True:
                next_kind, next_value = take()
                if (next_kind, next_value) == ("mark", ")"):
                    break
                if next_kind == "word":
                    args.append(next_value)
            if index < len(tokens) and tokens[index] == ("mark", "{"):
                index += 1
                group = Group(value, args)
                stack[-1].groups.append(group)
                stack.append(group)
            else:
                stack[-1].attributes.setdefault(value, args)
        else:
            raise CannotRead(f"{path}: '{value}' followed by '{mark[1]}'")
    if len(stack) != 1:
        raise CannotRead(f"{path}: {len(stack) - 1} groups left open")
    return root


def first_value(table):
    values = table.attributes.get("values")
    if not values:
        return None
    text = values if isinstance(values, str) else ",".join(values)
    number = re.search(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", text)
    return float(number.group(0)) if number else None


def liberty_cell(path, top):
    """The library's name, {pin: direction}, {output: clock-to-output in ns}, the pg pins and
    {input: {"setup", "hold"}} of its constraint arcs."""
    root = parse_liberty(path)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CannotRead(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    unit = library.attributes.get("time_unit", "1ns").strip('"')
    scale = {"1ns": 1.0, "1ps": 1e-3, "10ps": 1e-2, "100ps": 1e-1}.get(unit)
    if scale is None:
        raise CannotRead(f"{path}: time unit {unit} not understood")
    cells = [cell for cell in library.children("cell") if cell.args == [top]]
    if len(cells) != 1:
        raise CannotRead(f"{path}: {len(cells)} cells named {top}")
    cell = cells[0]
    buses = {group.args[0]: group for group in library.children("type") if group.args}

    pins = {}
    clock_to_output = {}
    checks = {}

    def add_pin(group, name, inherited):
        direction = group.attributes.get("direction", inherited)
        pins[name] = direction
        times = []
        for arc in group.children("timing"):
            if arc.attributes.get("timing_type") in CHECK_ARCS:
                checks.setdefault(name, set()).add(arc.attributes["timing_type"].split("_")[0])
            if arc.attributes.get("timing_type") not in CLOCK_ARCS:
                continue
            for table in arc.groups:
                if table.kind in ("cell_rise", "cell_fall"):
                    value = first_value(table)
                    if value is not None:
                        times.append(value * scale)
        if times:
            clock_to_output[name] = max(times)

    for pin in cell.children("pin"):
        add_pin(pin, pin.args[0], None)
    for bus in cell.children("bus"):
        name = bus.args[0]
        direction = bus.attributes.get("direction")
        members = bus.children("pin")
        for pin in members:
            add_pin(pin, pin.args[0], direction)
        if not members:
            kind = buses.get(bus.attributes.get("bus_type", ""))
            if kind is None:
                raise CannotRead(f"{path}: bus {name} has no pins and no type")
            high, low = int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"])
            step = 1 if low <= high else -1
            for bit in range(low, high + step, step):
                add_pin(bus, f"{name}[{bit}]", direction)
    supplies = [pin.args[0] for pin in cell.children("pg_pin") if pin.args]
    return library.args[0] if library.args else "", pins, clock_to_output, supplies, checks


# CHECKS
def check_lef(pins, ports, supplies):
    problems = []
    expected = set(ports) | set(supplies)
    for name in sorted(expected - set(pins)):
        problems.append(f"LEF has no pin {name}")
    for name in sorted(set(pins) - expected):
        problems.append(f"LEF pin {name} is neither a port of the netlist nor a supply")
    for name, direction in sorted(ports.items()):
        pin = pins.get(name)
        if pin is None:
            continue
        if pin["direction"] != direction:
            problems.append(f"LEF pin {name} is {pin['direction']}, the netlist's port is {direction}")
        if pin["use"] not in ("SIGNAL", "CLOCK"):
            problems.append(f"LEF pin {name} has USE {pin['use']}")
        if not pin["layers"] or not pin["layers"] <= SIGNAL_LAYERS:
            problems.append(f"LEF pin {name} lies on {sorted(pin['layers']) or 'no layer'}, not on Metal1 to Metal5")
    for name in supplies:
        pin = pins.get(name)
        if pin is not None and pin["use"] not in ("POWER", "GROUND"):
            problems.append(f"LEF supply pin {name} has USE {pin['use']}")
    return problems


def check_liberty(label, pins, ports, supplies, pg_pins):
    problems = []
    for name, direction in sorted(ports.items()):
        if name not in pins:
            problems.append(f"{label} view has no pin {name}")
        elif pins[name] is None:
            problems.append(f"{label} view gives pin {name} no direction")
        elif pins[name] != direction:
            problems.append(f"{label} view gives pin {name} direction {pins[name]}, the netlist {direction}")
    for name in sorted(set(pins) - set(ports)):
        problems.append(f"{label} view has pin {name}, which the netlist lacks")
    for name in supplies:
        if name not in pg_pins:
            problems.append(f"{label} view has no pg_pin {name}")
    return problems


def check_corners(slow, fast):
    problems = []
    for name in sorted(set(slow) ^ set(fast)):
        problems.append(f"output {name} has a clock-to-output arc in the {'slow' if name in slow else 'fast'} view only")
    common = sorted(set(slow) & set(fast))
    if not common:
        problems.append("no output has a clock-to-output arc in both views")
        return problems, None
    ratios = {name: fast[name] / slow[name] if slow[name] > 0 else float("inf") for name in common}
    clear = [name for name in common if ratios[name] <= FAST_RATIO]
    if not clear:
        problems.append(f"no output's fast clock-to-output is at most {FAST_RATIO} times the slow one "
                        f"(closest {min(ratios.values()):.3f}): the fast view has the slow corner's delays")
    for name in common:
        if fast[name] >= slow[name]:
            problems.append(f"output {name}: fast clock-to-output {fast[name]:.3f} ns, slow {slow[name]:.3f} ns")
    example = max(common, key=lambda name: slow[name])
    return problems, (example, slow[example], fast[example], len(clear), len(common))


def check_scan(label, ports, clock_to_output, checks):
    """A test-mode model must time every scan_out bit from its clock and every scan_in bit against it."""
    problems = []
    scan_outs = sorted(name for name in ports if re.fullmatch(r"scan_out(\[\d+\])?", name))
    scan_ins = sorted(name for name in ports if re.fullmatch(r"scan_in(\[\d+\])?", name))
    if not scan_outs or not scan_ins:
        problems.append(f"{label} view: the netlist has {len(scan_ins)} scan_in and {len(scan_outs)} scan_out ports")
    for name in scan_outs:
        if name not in clock_to_output:
            problems.append(f"{label} view gives {name} no clock-to-output arc")
    for name in scan_ins:
        missing = {"setup", "hold"} - checks.get(name, set())
        if missing:
            problems.append(f"{label} view gives {name} no {' and no '.join(sorted(missing))} arc")
    return problems


# SPEF
def spef_digest(path):
    """sha256 of a SPEF file, which must start as one."""
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            head = stream.read(1 << 20)
            if not head.lstrip().startswith(b"*SPEF"):
                raise CannotRead(f"{path}: does not start with *SPEF")
            digest.update(head)
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise CannotRead(f"{path}: {error.strerror}")
    return digest.hexdigest()


def spef_unit_lines(slow, fast):
    """The differing lines of two SPEF files when they differ in their unit lines alone, else None."""
    differing = []
    with open(slow, "rb") as first, open(fast, "rb") as second:
        for one, other in zip(first, second):
            if one != other:
                if not one.startswith((b"*C_UNIT", b"*R_UNIT", b"*T_UNIT", b"*L_UNIT", b"*DATE")):
                    return None
                differing.append((one.decode().strip(), other.decode().strip()))
        if first.read(1) or second.read(1):
            return None
    return differing


def main():
    parser = argparse.ArgumentParser(description="Checks the block's abstract, timing views and extraction copies against its netlist.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--model", nargs=3, action="append", required=True, metavar=("MODE", "CORNER", "LIBERTY"),
                        help="a timing model and the mode and corner it was written for; every one given is checked")
    parser.add_argument("--slow-spef", required=True)
    parser.add_argument("--fast-spef", required=True)
    parser.add_argument("--top", default="gavelo_bin")
    parser.add_argument("--supplies", nargs="+", default=SUPPLIES)
    args = parser.parse_args()

    try:
        ports = netlist_ports(args.netlist, args.top)
        pins = lef_pins(args.lef, args.top)
        models = {}
        for mode, corner, path in args.model:
            if corner not in CORNERS:
                raise CannotRead(f"{path}: corner {corner} is not one of {', '.join(CORNERS)}")
            if (mode, corner) in models:
                raise CannotRead(f"{path}: a second {mode} model at the {corner} corner")
            models[(mode, corner)] = (path, *liberty_cell(path, args.top))
        spefs = {corner: spef_digest(path) for corner, path in (("slow", args.slow_spef), ("fast", args.fast_spef))}
    except CannotRead as error:
        print(f"check_views: cannot read: {error}")
        sys.exit(2)

    problems = check_lef(pins, ports, args.supplies)
    names = {}
    for (mode, corner), (path, name, model_pins, times, pg, checks) in sorted(models.items()):
        label = f"{mode} {corner}"
        problems += check_liberty(label, model_pins, ports, args.supplies, pg)
        if mode in TEST_MODES:
            problems += check_scan(label, ports, times, checks)
        names.setdefault(name, []).append(label)
    for name, labels in sorted(names.items()):
        if len(labels) > 1:
            problems.append(f"the {' and the '.join(labels)} views all name their library {name}")
    examples = []
    for mode in sorted({mode for mode, _ in models}):
        if any((mode, corner) not in models for corner in CORNERS):
            problems.append(f"mode {mode} has no {' and no '.join(c for c in CORNERS if (mode, c) not in models)} model")
            continue
        corner_problems, example = check_corners(models[(mode, "slow")][3], models[(mode, "fast")][3])
        problems += [f"{mode}: {problem}" for problem in corner_problems]
        if example:
            examples.append((mode, example))

    # Each copy must be its own corner's extraction, so the two may not be the same file.
    if spefs["slow"] == spefs["fast"]:
        problems.append(f"the slow and fast SPEF copies have the same content (sha256 {spefs['slow']}): "
                        "one corner's extraction stands for both")

    # REPORT
    inputs = sum(direction == "input" for direction in ports.values())
    print(f"netlist: {len(ports)} ports ({inputs} inputs, {len(ports) - inputs} outputs)")
    supply_pins = [name for name in pins if name in args.supplies]
    print(f"LEF: {len(pins)} pins, {len(supply_pins)} of them supplies")
    for (mode, corner), (path, name, model_pins, times, pg, checks) in sorted(models.items()):
        scan = ""
        if mode in TEST_MODES:
            scan_outs = [n for n in ports if n.startswith("scan_out") and n in times]
            scan_ins = [n for n in ports if n.startswith("scan_in") and checks.get(n) == {"setup", "hold"}]
            scan = f", scan_out with arcs {len(scan_outs)}, scan_in with setup and hold {len(scan_ins)}"
        print(f"{mode} {corner} view {name}: {len(model_pins)} pins, {len(times)} outputs with clock-to-output arcs{scan}")
    for mode, (name, slow_time, fast_time, clear, common) in examples:
        print(f"{mode}: clock-to-output of {name}: {slow_time:.3f} ns slow, {fast_time:.3f} ns fast; "
              f"{clear} of {common} outputs at most {FAST_RATIO} times slow")
    print(f"SPEF copies: slow sha256 {spefs['slow'][:16]}, fast sha256 {spefs['fast'][:16]}")
    if spefs["slow"] != spefs["fast"]:
        # The sign-off writes each corner as the one extraction with its own capacitance unit, so
        # the copies may be of one size; said here, so that no one takes them for one file.
        units = spef_unit_lines(args.slow_spef, args.fast_spef)
        if units:
            print("SPEF copies differ in their unit lines alone: " + "; ".join(f"slow '{a}', fast '{b}'" for a, b in units))
    if problems:
        for problem in problems[:40]:
            print(f"  {problem}")
        if len(problems) > 40:
            print(f"  and {len(problems) - 40} more")
        print(f"VIEWS FAIL: {len(problems)} problems")
        sys.exit(1)
    print("VIEWS PASS")


if __name__ == "__main__":
    main()
