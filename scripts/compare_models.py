#!/usr/bin/env python3
"""Holds each timing model of the block to flat timing of the same paths.

Each --pair names a model (Liberty) and the table that flow/flat_arcs.tcl wrote for the same
corner and mode on the final layout. Every arc of the model is read where the flat table was
timed: setup and hold at the clock port's and the data port's transition, clock-to-output at the
clock port's transition and the load of the constraints plus the model's own pin capacitance (the
model's load index counts from the block's own wire on the port), the clock tree paths and the
pulse widths at the clock port's transition. Exit 0 when every arc is within the tolerance, 1
when one is not, 2 when a file cannot be read or an arc is on one side only.
"""
import argparse
import bisect
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_views import CannotRead, parse_liberty  # noqa: E402

# TOLERANCE
# A model arc may differ from flat timing by 20 ps, either way. Read at the flat table's own
# transitions, the models of L12 hold their hold checks, clock tree paths, pulse widths and
# periods to 0.01 ps. Clock-to-output is read between the load points of its table (the block's
# own wire and 0.18 pF), and the linear reading of a delay that is not linear in the load is off
# by up to 11 ps. The tool's setup arc of a port takes the latest data arrival plus setup time
# over the port's registers less the earliest clock arrival over them, where flat timing takes
# the worst register: for five APB address bits that is up to 15 ps more than flat (on the safe
# side), and it grows with the clock skew among a port's registers. The faults this check is for
# are larger: a model without its corner's derates is off by 5% (60 to 210 ps on these paths),
# one with the other corner's delays by more than half.
TOLERANCE_NS = 0.020


def allowed(flat):
    return TOLERANCE_NS


CHECK_KINDS = {
    "setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
    "recovery_rising": ("setup", "rise"), "recovery_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
    "removal_rising": ("hold", "rise"), "removal_falling": ("hold", "fall"),
}
EDGE_KINDS = {"rising_edge": "rise", "falling_edge": "fall"}
TREE_KINDS = {"min_clock_tree_path": "clock_tree_min", "max_clock_tree_path": "clock_tree_max"}
KIND_ORDER = ["setup", "hold", "clock_to_output_max", "clock_to_output_min", "combinational_max",
              "combinational_min", "clock_tree_min", "clock_tree_max", "min_pulse_width", "minimum_period"]
# Bounds of set_max_delay and set_min_delay from a port: where they ignore clock latency, as the
# bounds on the resets and on mbist_en do, no Liberty check against the clock port holds them,
# and flow/model_fixes.tcl takes the tool's setup arc for them out of the model. They are listed,
# with the delay inside the block, for the chip to bound the port itself.
NOT_HELD = {"setup_unclocked", "hold_unclocked", "setup_path_delay", "hold_path_delay"}
EARLY_NOTE = "Early times stand in the groups with an sdf_cond."


# FLAT TABLE
def read_flat(path):
    """({key: (value, detail)}, {port: slew}, {port: load}, [unclocked rows], head lines)."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise CannotRead(f"{path}: {error.strerror}")
    arcs, slews, loads, unclocked, head = {}, {}, {}, [], []
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            head.append(line)
            continue
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) < 7:
            raise CannotRead(f"{path}:{number}: {len(fields)} fields, 7 expected: {line}")
        kind, port, related, edge, rf, value, detail = fields[0], fields[1], fields[2], fields[3], fields[4], fields[5], " ".join(fields[6:])
        if kind == "no_arc":
            continue
        try:
            number_value = float(value)
        except ValueError:
            raise CannotRead(f"{path}:{number}: value '{value}' is not a number")
        if kind == "slew":
            slews[port] = number_value
            continue
        if kind in NOT_HELD:
            unclocked.append((kind, port, related, rf, number_value, detail))
            continue
        if kind not in KIND_ORDER:
            raise CannotRead(f"{path}:{number}: kind '{kind}' not known")
        key = (kind, port, related, edge, rf)
        if key in arcs:
            raise CannotRead(f"{path}:{number}: {' '.join(key)} given twice")
        arcs[key] = (number_value, detail)
        if kind.startswith("clock_to_output"):
            try:
                loads[port] = float(detail.split()[0])
            except (ValueError, IndexError):
                raise CannotRead(f"{path}:{number}: no load after the value")
    if not any(line.startswith("# flat arcs") for line in head):
        raise CannotRead(f"{path}: no '# flat arcs' head line")
    if not arcs:
        raise CannotRead(f"{path}: no arcs")
    return arcs, slews, loads, unclocked, head


# LIBERTY TABLES
def numbers(value, where):
    text = value if isinstance(value, str) else ",".join(value)
    try:
        return [float(part) for part in re.split(r"[,\s]+", text.strip()) if part]
    except ValueError:
        raise CannotRead(f"{where}: '{text[:60]}' is not a list of numbers")


class Table:
    def __init__(self, group, templates, where):
        self.where = where
        template_name = group.args[0] if group.args else "scalar"
        values = group.attributes.get("values")
        if values is None:
            raise CannotRead(f"{where}: table without values")
        rows = values if isinstance(values, list) else [values]
        self.values = [numbers(row, where) for row in rows]
        if template_name == "scalar":
            self.variables, self.indexes = [], []
        else:
            template = templates.get(template_name)
            if template is None:
                raise CannotRead(f"{where}: template {template_name} not in the library")
            self.variables = [template.attributes[f"variable_{n}"] for n in (1, 2) if f"variable_{n}" in template.attributes]
            self.indexes = []
            for n in range(1, len(self.variables) + 1):
                index = group.attributes.get(f"index_{n}", template.attributes.get(f"index_{n}"))
                if index is None:
                    raise CannotRead(f"{where}: no index_{n}")
                self.indexes.append(numbers(index, where))
        if len(self.variables) == 2:
            if len(self.values) != len(self.indexes[0]) or any(len(row) != len(self.indexes[1]) for row in self.values):
                raise CannotRead(f"{where}: {len(self.values)} rows of values for {len(self.indexes[0])} x {len(self.indexes[1])} points")
        elif len(self.variables) == 1:
            flat = [value for row in self.values for value in row]
            if len(flat) != len(self.indexes[0]):
                raise CannotRead(f"{where}: {len(flat)} values for {len(self.indexes[0])} points")
            self.values = [flat]
        elif sum(len(row) for row in self.values) != 1:
            raise CannotRead(f"{where}: a scalar table with {sum(len(row) for row in self.values)} values")

    @staticmethod
    def between(index, x):
        # The two points around x, or the two at the end that x lies beyond (linear extrapolation).
        if len(index) == 1:
            return 0, 0, 0.0
        at = min(max(bisect.bisect_right(index, x) - 1, 0), len(index) - 2)
        return at, at + 1, (x - index[at]) / (index[at + 1] - index[at])

    def at(self, point):
        """The table at {variable: value}."""
        for variable in self.variables:
            if variable not in point:
                raise CannotRead(f"{self.where}: no value for {variable}")
        if not self.variables:
            return self.values[0][0]
        if len(self.variables) == 1:
            low, high, share = self.between(self.indexes[0], point[self.variables[0]])
            row = self.values[0]
            return row[low] + share * (row[high] - row[low])
        low1, high1, share1 = self.between(self.indexes[0], point[self.variables[0]])
        low2, high2, share2 = self.between(self.indexes[1], point[self.variables[1]])

        def along(row):
            return self.values[row][low2] + share2 * (self.values[row][high2] - self.values[row][low2])
        return along(low1) + share1 * (along(high1) - along(low1))


# MODEL
def read_model(path, top):
    """{key: (table, context)} of the model, with key as in the flat table, and the library name."""
    root = parse_liberty(path)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CannotRead(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    if library.attributes.get("time_unit", "").strip('"') != "1ns":
        raise CannotRead(f"{path}: time unit {library.attributes.get('time_unit')} is not 1ns")
    load_unit = library.attributes.get("capacitive_load_unit")
    if load_unit not in (["1", "pF"], ["1", "pf"]):
        raise CannotRead(f"{path}: capacitive load unit {load_unit} is not 1 pF")
    templates = {group.args[0]: group for group in library.children("lu_table_template") if group.args}
    cells = [cell for cell in library.children("cell") if cell.args == [top]]
    if len(cells) != 1:
        raise CannotRead(f"{path}: {len(cells)} cells named {top}")
    early_note = EARLY_NOTE in Path(path).read_text()

    pins = []
    for pin in cells[0].children("pin"):
        pins.append(pin)
    for bus in cells[0].children("bus"):
        members = bus.children("pin")
        if not members and bus.children("timing"):
            raise CannotRead(f"{path}: bus {bus.args[0]} has arcs but no member pins")
        pins.extend(members)

    arcs = {}
    capacitance = {}

    def add(key, table, context):
        if key in arcs:
            raise CannotRead(f"{path}: {' '.join(key)} given twice")
        arcs[key] = (table, context)

    for pin in pins:
        name = pin.args[0]
        if "capacitance" in pin.attributes:
            capacitance[name] = float(pin.attributes["capacitance"])
        groups = pin.children("timing")
        delay_groups = {}
        for group in groups:
            kind = group.attributes.get("timing_type", "combinational").strip('"')
            related = group.attributes.get("related_pin", "").strip('"')
            where = f"{path}: pin {name}, {kind} from {related or '-'}"
            tables = {table.kind: Table(table, templates, where + f", {table.kind}") for table in group.groups}
            if kind in CHECK_KINDS:
                check, edge = CHECK_KINDS[kind]
                for table_kind, rf in (("rise_constraint", "rise"), ("fall_constraint", "fall")):
                    if table_kind in tables:
                        add((check, name, related, edge, rf), tables[table_kind], "check")
            elif kind in EDGE_KINDS or kind in ("combinational", "combinational_rise", "combinational_fall"):
                delay_groups.setdefault((kind, related), []).append((group, tables, where))
            elif kind in TREE_KINDS:
                for table_kind, rf in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table_kind in tables:
                        add((TREE_KINDS[kind], name, name, "-", rf), tables[table_kind], "tree")
            elif kind == "min_pulse_width":
                for table_kind, level in (("rise_constraint", "high"), ("fall_constraint", "low")):
                    if table_kind in tables:
                        add(("min_pulse_width", name, name, "-", level), tables[table_kind], "pulse")
            elif kind == "minimum_period":
                values = [tables[t].at({}) for t in ("rise_constraint", "fall_constraint") if t in tables]
                if not values:
                    raise CannotRead(f"{where}: no constraint table")
                add(("minimum_period", name, name, "-", "-"), max(values), "period")
            else:
                raise CannotRead(f"{where}: timing_type {kind} is not one this check reads")
        # Delay arcs: one group serves early and late; of two, the one with an sdf_cond is the
        # early one, as the file says.
        for (kind, related), found in delay_groups.items():
            if kind in EDGE_KINDS:
                base, edge = "clock_to_output", EDGE_KINDS[kind]
            else:
                base, edge = "combinational", "-"
            if len(found) == 1:
                sides = {"max": found[0], "min": found[0]}
            elif len(found) == 2:
                conditioned = [item for item in found if "sdf_cond" in item[0].attributes]
                if len(conditioned) != 1 or not early_note:
                    raise CannotRead(f"{found[0][2]}: two groups, and no sdf_cond that the file names as the early one")
                plain = [item for item in found if item is not conditioned[0]][0]
                sides = {"max": plain, "min": conditioned[0]}
            else:
                raise CannotRead(f"{found[0][2]}: {len(found)} groups")
            for side, (group, tables, where) in sides.items():
                for table_kind, rf in (("cell_rise", "rise"), ("cell_fall", "fall")):
                    if table_kind in tables:
                        add((f"{base}_{side}", name, related, edge, rf), tables[table_kind], "delay")
    return library.args[0] if library.args else "", arcs, capacitance


def model_value(key, table, context, slews, loads, capacitance, where):
    kind, port, related, edge, rf = key
    if context == "period":
        return table
    clock_slew = slews.get(related)
    if clock_slew is None:
        raise CannotRead(f"{where}: the flat table gives no transition at {related}")
    point = {"related_pin_transition": clock_slew, "input_net_transition": clock_slew}
    if context == "check":
        if port not in slews:
            raise CannotRead(f"{where}: the flat table gives no transition at {port}")
        point["constrained_pin_transition"] = slews[port]
    elif context == "delay":
        if port not in loads:
            raise CannotRead(f"{where}: the flat table gives no load at {port}")
        if kind.startswith("combinational"):
            point["input_net_transition"] = slews.get(related, 0.0)
        point["total_output_net_capacitance"] = loads[port] + capacitance.get(port, 0.0)
    return table.at(point)


def compare(model_path, flat_path, top):
    """(lines of the report, worst {kind: (difference, key, model, flat)}, missing, outside)."""
    library, model_arcs, capacitance = read_model(model_path, top)
    flat_arcs, slews, loads, unclocked, head = read_flat(flat_path)
    lines = [f"model {model_path} (library {library}) against {flat_path}"]
    lines += [f"  {line}" for line in head[:4]]
    missing = []
    for key in sorted(set(model_arcs) - set(flat_arcs)):
        missing.append(f"model arc {' '.join(key)} has no flat path")
    for key in sorted(set(flat_arcs) - set(model_arcs)):
        missing.append(f"flat arc {' '.join(key)} = {flat_arcs[key][0]:.4f} ns is missing from the model")
    worst = {}
    outside = []
    for key in sorted(set(model_arcs) & set(flat_arcs)):
        table, context = model_arcs[key]
        value = model_value(key, table, context, slews, loads, capacitance, f"{model_path}: {' '.join(key)}")
        flat, detail = flat_arcs[key]
        difference = value - flat
        kind = key[0]
        if kind not in worst or abs(difference) > abs(worst[kind][0]):
            worst[kind] = (difference, key, value, flat, detail)
        if abs(difference) > allowed(flat):
            outside.append((difference, key, value, flat))
    for kind in KIND_ORDER:
        if kind in worst:
            difference, key, value, flat, detail = worst[kind]
            count = sum(1 for arc in flat_arcs if arc[0] == kind and arc in model_arcs)
            lines.append(f"  {kind:<20} {count:>4} arcs, worst {difference * 1000:+8.2f} ps "
                         f"({key[1]} from {key[2]} {key[3]} {key[4]}: model {value:.4f} ns, flat {flat:.4f} ns, {detail})")
    for kind, port, related, rf, value, detail in unclocked:
        what = "no clock captures its end" if kind.endswith("unclocked") else f"a bound, not a check against {related}"
        lines.append(f"  not held by a model arc: {kind} {port} {rf} {value:.4f} ns to {detail} ({what})")
    return lines, worst, missing, outside


def main():
    parser = argparse.ArgumentParser(description="Compares timing models with flat timing of the same paths.")
    parser.add_argument("--pair", nargs=2, action="append", required=True, metavar=("MODEL", "FLAT_TABLE"),
                        help="a Liberty model and the flow/flat_arcs.tcl table of its corner and mode")
    parser.add_argument("--top", default="gavelo_bin")
    args = parser.parse_args()

    print(f"tolerance: {TOLERANCE_NS * 1000:.0f} ps on every arc, either way")
    unreadable, missing_count, outside_count = 0, 0, 0
    for model_path, flat_path in args.pair:
        try:
            lines, worst, missing, outside = compare(model_path, flat_path, args.top)
        except CannotRead as error:
            print(f"compare_models: cannot read: {error}")
            unreadable += 1
            continue
        print("\n".join(lines))
        for problem in missing[:20]:
            print(f"  MISSING {problem}")
        if len(missing) > 20:
            print(f"  and {len(missing) - 20} more missing")
        for difference, key, value, flat in sorted(outside, key=lambda item: -abs(item[0]))[:20]:
            print(f"  OUTSIDE {' '.join(key)}: model {value:.4f} ns, flat {flat:.4f} ns, {difference * 1000:+.2f} ps")
        if len(outside) > 20:
            print(f"  and {len(outside) - 20} more outside")
        missing_count += len(missing)
        outside_count += len(outside)

    if unreadable or missing_count:
        print(f"MODELS UNCHECKED: {unreadable} unreadable pairs, {missing_count} arcs on one side only, "
              f"{outside_count} arcs outside the tolerance")
        sys.exit(2)
    if outside_count:
        print(f"MODELS FAIL: {outside_count} arcs outside the tolerance")
        sys.exit(1)
    print(f"MODELS PASS: {len(args.pair)} models within the tolerance of flat timing")


if __name__ == "__main__":
    main()
