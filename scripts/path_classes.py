#!/usr/bin/env python3
"""Sort the setup endpoints that flow/report_path_classes.tcl listed into classes.

Reads the raw list (one PATH line per endpoint and path group, tab-separated key=value
fields, times in ns), keeps the worst path of each endpoint, and writes a table with a row
per class (endpoints under the threshold, the worst slack and its path, also when that is
above the threshold) and the make-up of the worst paths under the threshold, plus a detail
file with one line per endpoint under the threshold.

Exit 0 when written, 2 on a line that cannot be parsed or a list with no path.
"""
import argparse
import re
import sys

# Classes in the order in which they are decided; the first that fits takes the endpoint.
CLASSES = [
    "south inputs",
    "px_ready",
    "north ports",
    "reset release to logic",
    "reset recovery",
    "gate enables",
    "SRAM reads",
    "SRAM writes",
    "west ports",
    "register to register",
]
REQUIRED = ["slack", "group", "role", "start", "start_cell", "end", "end_cell"]
NUMBERS = ["slack", "arrival", "required", "launch_clk", "start_at", "clk_to_q", "cells", "wires",
           "worst_wire", "span_um", "reach_um", "buffer_ns", "pad_ns", "capture_clk", "crpr", "uncertainty", "margin"]
COUNTS = ["stages", "buffers", "inverters"]

SOUTH_INPUTS = re.compile(r"^(px_valid|px_data\[\d+\]|px_sof|px_eol)$")
NORTH_OUTPUTS = re.compile(r"^m_axis_\w+(\[\d+\])?$")
WEST_PORTS = re.compile(r"^(scan_\w+|test_\w+|mbist_\w+|apb_\w+|irq)(\[\d+\])?$")
RESET_PORTS = {"pix_rst_n", "apb_rst_n"}
# The second stage of the pixel and register reset synchronizers (rtl/gb_reset_sync.sv). The
# register block's u_regs.u_apb_reset_sync is a plain two-flop synchronizer of apb_rst_n as data.
RESET_RELEASE = re.compile(r"^u_(pix|apb)_reset_sync\.stage2\b")
RESET_PINS = {"RESET_B"}
RECOVERY_ROLES = {"recovery", "removal"}
CLOCK_GATES = {"sg13g2_slgcp_1"}
SRAM = re.compile(r"^RM_IHPSG13_1P_")


class CannotParse(Exception):
    pass


def number(text, key, line_number):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise CannotParse(f"line {line_number}: {key}={text} is no number")


def parse_line(line, line_number):
    fields = line.rstrip("\n").split("\t")
    if fields[0] != "PATH":
        raise CannotParse(f"line {line_number}: not a PATH line: {line.strip()[:80]}")
    path = {}
    for field in fields[1:]:
        key, equals, value = field.partition("=")
        if not equals or not key:
            raise CannotParse(f"line {line_number}: field without key=value: {field[:80]}")
        if key in path:
            raise CannotParse(f"line {line_number}: {key} given twice")
        path[key] = value
    missing = [key for key in REQUIRED if not path.get(key)]
    if missing:
        raise CannotParse(f"line {line_number}: no {', '.join(missing)}")
    for key in NUMBERS:
        if key in path:
            path[key] = number(path[key], key, line_number)
    if path["slack"] is None:
        raise CannotParse(f"line {line_number}: slack has no value")
    for key in COUNTS:
        if key in path:
            if not path[key].isdigit():
                raise CannotParse(f"line {line_number}: {key}={path[key]} is no count")
            path[key] = int(path[key])
    return path


def read_raw(file_name):
    header = {}
    paths = []
    try:
        handle = open(file_name)
    except OSError as error:
        raise CannotParse(f"{file_name}: {error.strerror}")
    with handle:
        for line_number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            if line.startswith("#"):
                words = line[1:].split(None, 1)
                if len(words) == 2:
                    header[words[0]] = words[1].strip()
                continue
            paths.append(parse_line(line, line_number))
    if not paths:
        raise CannotParse(f"{file_name}: no PATH line")
    return header, paths


def pin_parts(pin):
    """(instance, pin name) of an instance pin, (port, None) of a port."""
    instance, slash, name = pin.rpartition("/")
    if not slash:
        return pin, None
    return instance, name


def classify(path):
    start_port = path["start_cell"] == "port"
    end_port = path["end_cell"] == "port"
    start_instance, _ = pin_parts(path["start"])
    _, end_pin = pin_parts(path["end"])
    if start_port and SOUTH_INPUTS.match(path["start"]):
        return "south inputs"
    if end_port and path["end"] == "px_ready":
        return "px_ready"
    if (start_port and path["start"] == "m_axis_tready") or (end_port and NORTH_OUTPUTS.match(path["end"])):
        return "north ports"
    recovery = path["role"] in RECOVERY_ROLES or (not end_port and end_pin in RESET_PINS)
    from_reset = (start_port and path["start"] in RESET_PORTS) or (
        not start_port and RESET_RELEASE.match(start_instance))
    if recovery:
        return "reset recovery"
    if from_reset:
        return "reset release to logic"
    if not end_port and path["end_cell"] in CLOCK_GATES and end_pin == "GATE":
        return "gate enables"
    if not start_port and SRAM.match(path["start_cell"]):
        return "SRAM reads"
    if not end_port and SRAM.match(path["end_cell"]):
        return "SRAM writes"
    if (start_port and WEST_PORTS.match(path["start"])) or (end_port and WEST_PORTS.match(path["end"])):
        return "west ports"
    return "register to register"


def worst_per_endpoint(paths):
    worst = {}
    for path in paths:
        kept = worst.get(path["end"])
        if kept is None or path["slack"] < kept["slack"]:
            worst[path["end"]] = path
    return sorted(worst.values(), key=lambda path: (path["slack"], path["end"]))


def show(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def make_up(path):
    """Where the time of one path goes, in ns."""
    if path.get("launch_clk") is None:
        launch = f"start arrival {show(path.get('start_at'))} (no launch clock: a latency-free bound)"
    elif path["start_cell"] == "port":
        launch = (f"launch clock {show(path['launch_clk'])} at the input delay's reference, "
                  f"input delay and driver {show(path.get('clk_to_q'))}")
    else:
        launch = f"launch clock {show(path['launch_clk'])}, clock to output {show(path.get('clk_to_q'))}"
    margin = "output delay" if path["end_cell"] == "port" else f"{path['role']} time"
    kinds = path.get("buffer_kinds", "-")
    return (f"{launch}; {path.get('stages', '-')} cells {show(path.get('cells'))}, wires {show(path.get('wires'))} "
            f"(worst {show(path.get('worst_wire'))}), {path.get('buffers', '-')} buffers ({kinds}) "
            f"{show(path.get('buffer_ns'))} of which hold padding {show(path.get('pad_ns'))}, "
            f"{path.get('inverters', '-')} inverters, {show(path.get('span_um'), 0)} um wired over "
            f"{show(path.get('reach_um'), 0)} um; arrival {show(path.get('arrival'))}; capture clock "
            f"{show(path.get('capture_clk'))}, uncertainty {show(path.get('uncertainty'))}, crpr "
            f"{show(path.get('crpr'))}, {margin} {show(path.get('margin'))}; required "
            f"{show(path.get('required'))}")


def summary(members):
    """Make-up of all the paths of one class under the threshold."""
    def mean(key):
        values = [path[key] for path in members if path.get(key) is not None]
        return sum(values) / len(values) if values else None
    padded = [path["pad_ns"] for path in members if path.get("pad_ns")]
    text = (f"{len(members)} under; means: cells {show(mean('cells'))}, wires {show(mean('wires'))}, "
            f"buffers {show(mean('buffers'), 1)} taking {show(mean('buffer_ns'))}, launch clock "
            f"{show(mean('launch_clk'))}, capture clock {show(mean('capture_clk'))}")
    if padded:
        text += f"; hold padding in {len(padded)} ({show(min(padded))} to {show(max(padded))})"
    return text


def write_table(handle, header, ends, threshold, worst_count):
    by_class = {name: [] for name in CLASSES}
    for path in ends:
        by_class[path["class"]].append(path)
    title = " ".join(f"{key} {header[key]}" for key in ("mode", "corner", "parasitics") if key in header)
    handle.write(f"PATH CLASSES {title} threshold {threshold:.3f} ns\n")
    if "database" in header:
        handle.write(f"database {header['database']}\n")
    below_all = sum(1 for path in ends if path["slack"] < threshold)
    handle.write(f"{len(ends)} endpoints timed, {below_all} under {threshold:.3f} ns, worst {ends[0]['slack']:.3f} ns\n\n")
    rows = [("class", "under", "all", "worst_ns", "note", "worst startpoint", "worst endpoint")]
    for name in CLASSES:
        members = by_class[name]
        if not members:
            rows.append((name, "0", "0", "-", "no endpoint", "-", "-"))
            continue
        worst = members[0]
        below = sum(1 for path in members if path["slack"] < threshold)
        note = "" if below else "above threshold"
        rows.append((name, str(below), str(len(members)), f"{worst['slack']:.3f}", note, worst["start"], worst["end"]))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
    for row in rows:
        cells = [row[column].ljust(widths[column]) for column in range(len(widths))] + [row[-1]]
        handle.write("  ".join(cells).rstrip() + "\n")
    handle.write(f"\nWORST {worst_count} UNDER THE THRESHOLD, BY CLASS (ns; wires are the RC delay of the nets, "
                 "their load is in the cell delays)\n")
    for name in CLASSES:
        members = [path for path in by_class[name] if path["slack"] < threshold]
        if not members:
            continue
        handle.write(f"{name}: {summary(members)}\n")
        for path in members[:worst_count]:
            handle.write(f"  {path['slack']:.3f}  {path['start']} -> {path['end']}\n")
            handle.write(f"         {make_up(path)}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("raw", help="raw list of flow/report_path_classes.tcl")
    parser.add_argument("--threshold", type=float, help="slack in ns under which endpoints are listed; "
                        "default the raw list's threshold_ns, else 1.07")
    parser.add_argument("--table", help="class table file (default: standard output)")
    parser.add_argument("--detail", help="file with one line per endpoint under the threshold")
    parser.add_argument("--worst", type=int, default=3, help="paths of each class described in full")
    args = parser.parse_args()

    try:
        header, paths = read_raw(args.raw)
        threshold = args.threshold
        if threshold is None:
            threshold = number(header.get("threshold_ns", "1.07"), "threshold_ns", 0)
        if threshold is None:
            raise CannotParse(f"{args.raw}: threshold_ns has no value")
    except CannotParse as error:
        print(f"PATH CLASSES CANNOT READ: {error}", file=sys.stderr)
        return 2

    ends = worst_per_endpoint(paths)
    for path in ends:
        path["class"] = classify(path)

    try:
        if args.detail:
            with open(args.detail, "w") as handle:
                handle.write("# slack_ns\tclass\tstartpoint\tendpoint\n")
                for path in ends:
                    if path["slack"] < threshold:
                        handle.write(f"{path['slack']:.4f}\t{path['class']}\t{path['start']}\t{path['end']}\n")
        if args.table:
            with open(args.table, "w") as handle:
                write_table(handle, header, ends, threshold, args.worst)
        write_table(sys.stdout, header, ends, threshold, args.worst)
    except OSError as error:
        print(f"PATH CLASSES CANNOT WRITE: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
