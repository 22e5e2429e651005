#!/usr/bin/env python3
import argparse
import hashlib
import itertools
import os
import re
import shlex
import sys
from pathlib import Path

import numpy

# The sign-off sets these on the cut layers before extraction, in ohm per cut.
CUT_RESISTANCE = {"Cont": 22.0, "Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0, "TopVia1": 4.0, "TopVia2": 2.2}
UNIT_SCALE = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "UF": 1e6, "OHM": 1.0, "KOHM": 1e3}   # to pF and ohm
SKIPPED_USES = {"POWER", "GROUND", "TIEOFF"}
LONG_NETS = (50.0, 500.0)   # um; the spread is reported over nets at least this long
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class FitError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def open_input(path, mode="r"):
    if not Path(path).is_file():
        print(f"fit_layer_rc: cannot read {path}")
        sys.exit(2)
    return open(path, mode)


# LEF
def read_lef(paths):
    layers, vias = {}, {}
    for path in paths:
        block, via = None, None
        with open_input(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                keyword = words[0].upper()
                if keyword == "LAYER" and len(words) == 2 and block is None:
                    block = ("LAYER", words[1])
                elif keyword == "VIA" and 2 <= len(words) <= 3 and ";" not in words and block is None:
                    block = ("VIA", words[1])
                    via = {"layers": [], "cuts": 0}
                elif keyword == "MACRO" and block is None:
                    block = ("MACRO", words[1])
                elif keyword == "END" and block and len(words) == 2 and words[1] == block[1]:
                    if block[0] == "VIA":
                        vias[block[1]] = via
                    block = None
                elif block and block[0] == "LAYER" and keyword == "TYPE":
                    layers[block[1]] = words[1].rstrip(";").upper()
                elif block and block[0] == "VIA" and keyword == "LAYER":
                    via["layers"].append(words[1].rstrip(";"))
                elif block and block[0] == "VIA" and keyword == "RECT":
                    via.setdefault("rects", []).append(via["layers"][-1])
    for name, via in vias.items():
        via["cut"] = next((layer for layer in via["layers"] if layers.get(layer) == "CUT"), None)
        via["metals"] = [layer for layer in dict.fromkeys(via["layers"]) if layers.get(layer) == "ROUTING"]
        via["cuts"] = sum(1 for layer in via.get("rects", []) if layer == via["cut"])
        if via["cut"] is None or len(via["metals"]) != 2 or via["cuts"] == 0:
            raise FitError(f"via {name} has no cut or not two metals in the LEF")
    if not layers:
        raise FitError("no LAYER in the LEF files")
    return layers, vias


# DEF
def def_vias(statement, layers):
    found = re.match(r"-\s+(\S+)", statement)
    stack = re.search(r"\+\s+LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", statement)
    if stack:
        grid = re.search(r"\+\s+ROWCOL\s+(\d+)\s+(\d+)", statement)
        cuts = int(grid.group(1)) * int(grid.group(2)) if grid else 1
        return found.group(1), {"cut": stack.group(2), "metals": [stack.group(1), stack.group(3)], "cuts": cuts}
    rects = re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\S+)", statement)
    cut = next((layer for layer in rects if layers.get(layer) == "CUT"), None)
    metals = [layer for layer in dict.fromkeys(rects) if layers.get(layer) == "ROUTING"]
    if cut is None or len(metals) != 2:
        raise FitError(f"DEF via {found.group(1)} has no cut or not two metals")
    return found.group(1), {"cut": cut, "metals": metals, "cuts": rects.count(cut)}


def wiring(tokens, start, layers, vias, units, net):
    """Walk one net's routing from tokens[start]; return the lengths and vias it adds and where it stops."""
    lengths, counts, via_ohms = {}, {}, 0.0
    index, layer, last = start, None, None
    while index < len(tokens):
        token = tokens[index]
        if token == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            index += 2
            layer, last = tokens[index], None
        elif token == "NEW":
            index += 1
            layer, last = tokens[index], None
        elif token in (";", "+"):
            break
        elif token == "(":
            end = tokens.index(")", index)
            x, y = tokens[index + 1], tokens[index + 2]
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            if last is not None:
                lengths[layer] = lengths.get(layer, 0.0) + (abs(point[0] - last[0]) + abs(point[1] - last[1])) / units
            last, index = point, end
        elif token == "VIRTUAL":
            end = tokens.index(")", index)
            x, y = tokens[index + 2], tokens[index + 3]
            last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            index = end
        elif token == "RECT":
            # Pin patches count by their long side; with them the resistance fit is closer.
            box = [int(value) for value in tokens[index + 2:index + 6]]
            lengths[layer] = lengths.get(layer, 0.0) + max(box[2] - box[0], box[3] - box[1]) / units
            index += 6
        elif token == "TAPER":
            pass
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 1
        elif token in vias:
            via = vias[token]
            counts[via["cut"]] = counts.get(via["cut"], 0) + 1
            if via["cut"] not in CUT_RESISTANCE:
                raise FitError(f"net {net} has via {token} on cut layer {via['cut']}, which has no sign-off resistance")
            via_ohms += CUT_RESISTANCE[via["cut"]] / via["cuts"]
            if layer in via["metals"]:
                layer = via["metals"][1 - via["metals"].index(layer)]
            if index + 1 < len(tokens) and tokens[index + 1] in ORIENTATIONS:
                index += 1
        else:
            raise FitError(f"net {net}: unexpected word {token} in its routing")
        index += 1
    return lengths, counts, via_ohms, index


def read_def(path, layers, vias):
    design = {"nets": {}}
    units, section, statement = None, None, []
    with open_input(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                    units = float(words[3])
                elif words[0] in ("VIAS", "NETS") and len(words) > 1 and words[1].isdigit():
                    section = words[0]
                elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "BLOCKAGES", "NONDEFAULTRULES", "REGIONS", "GROUPS",
                                  "FILLS", "SCANCHAINS") and len(words) > 1:
                    section = "skip " + words[0]
                continue
            if words == ["END", section.split()[-1]]:
                section = None
                continue
            if section.startswith("skip"):
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "VIAS":
                name, via = def_vias(" ".join(statement), layers)
                vias[name] = via
            else:
                add_net(design, statement, layers, vias, units, path)
            statement = []
    if units is None:
        raise FitError(f"{path} has no UNITS DISTANCE")
    if not design["nets"]:
        raise FitError(f"{path} has no NETS")
    return design


def add_net(design, tokens, layers, vias, units, path):
    if tokens[0] != "-":
        raise FitError(f"unparsed net statement in {path}: {' '.join(tokens[:8])}")
    net = {"use": "SIGNAL", "lengths": {}, "vias": {}, "via_ohms": 0.0}
    index = 2
    while index < len(tokens):
        if tokens[index] == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            lengths, counts, via_ohms, index = wiring(tokens, index, layers, vias, units, tokens[1])
            for layer, length in lengths.items():
                net["lengths"][layer] = net["lengths"].get(layer, 0.0) + length
            for cut, count in counts.items():
                net["vias"][cut] = net["vias"].get(cut, 0) + count
            net["via_ohms"] += via_ohms
            continue
        if tokens[index] == "+" and tokens[index + 1] == "USE":
            net["use"] = tokens[index + 2]
        index += 1
    design["nets"][unescape(tokens[1])] = net


# SPEF
def spef_body_digest(path):
    """Digest of everything after the header, so that corners differing only in units are read once."""
    digest = hashlib.sha256()
    in_header = True
    with open_input(path, "rb") as handle:
        for line in handle:
            if in_header and line.startswith((b"*NAME_MAP", b"*PORTS", b"*D_NET", b"*POWER_NETS", b"*GROUND_NETS")):
                in_header = False
            if not in_header:
                digest.update(line)
    return digest.hexdigest()


def spef_units(path):
    units = {}
    with open_input(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in ("*C_UNIT", "*R_UNIT"):
                if len(words) != 3 or words[2].upper() not in UNIT_SCALE:
                    raise FitError(f"{path}: unreadable {line.strip()}")
                units[words[0]] = float(words[1]) * UNIT_SCALE[words[2].upper()]
            if words and words[0] in ("*NAME_MAP", "*D_NET"):
                break
    if len(units) != 2:
        raise FitError(f"{path} has no *C_UNIT or *R_UNIT")
    return units["*C_UNIT"], units["*R_UNIT"]


def read_spef(path):
    """Per net total capacitance and summed resistance, in the file's own units."""
    names, nets = {}, {}
    section, current = None, None
    with open_input(path) as handle:
        for line in handle:
            if not line.startswith("*"):
                if section == "*RES" and current is not None:
                    words = line.split()
                    if len(words) >= 4:
                        current[1] += float(words[3])
                continue
            words = line.split()
            keyword = words[0]
            if section == "*NAME_MAP" and keyword[1:].isdigit() and len(words) == 2:
                names[keyword] = unescape(words[1])
                continue
            if keyword == "*D_NET":
                name = names.get(words[1], unescape(words[1]))
                current = nets[name] = [float(words[2]), 0.0]
                section = keyword
            elif keyword in ("*NAME_MAP", "*CONN", "*CAP", "*RES", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
                section = keyword
            elif keyword == "*END":
                section, current = None, None
            elif keyword == "*R_NET":
                raise FitError(f"{path} has reduced nets (*R_NET), which this fit does not read")
    if not nets:
        raise FitError(f"{path} has no *D_NET")
    return nets


# PLATFORM
def read_platform_rc(path):
    layers, vias, wires = {}, {}, {}
    with open_input(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            options, flags, index = {}, set(), 1
            while index < len(words):
                if index + 1 < len(words) and not words[index + 1].startswith("-"):
                    options[words[index]] = words[index + 1]
                    index += 2
                else:
                    flags.add(words[index])
                    index += 1
            values = (float(options.get("-resistance", "nan")), float(options.get("-capacitance", "nan")))
            if words[0] == "set_wire_rc":
                for kind in ("-signal", "-clock"):
                    if kind in flags or not flags & {"-signal", "-clock"}:
                        wires[kind[1:]] = values
            elif "-via" in options:
                vias[options["-via"]] = values[0]
            else:
                layers[options["-layer"]] = values
    return layers, vias, wires


# FIT
def nonnegative_least_squares(matrix, target):
    """Exact for a few unknowns: the best of the least-squares fits over all supports whose values are all positive."""
    best, best_residual = numpy.zeros(matrix.shape[1]), float(numpy.sum(target ** 2))
    columns = range(matrix.shape[1])
    for size in range(1, matrix.shape[1] + 1):
        for support in itertools.combinations(columns, size):
            values = numpy.linalg.lstsq(matrix[:, support], target, rcond=None)[0]
            if numpy.any(values <= 0):
                continue
            residual = float(numpy.sum((matrix[:, support] @ values - target) ** 2))
            if residual < best_residual:
                best = numpy.zeros(matrix.shape[1])
                best[list(support)] = values
                best_residual = residual
    return best


def fit_nets(nets, fit_layers, parasitics):
    lengths = numpy.array([[net["lengths"].get(layer, 0.0) for layer in fit_layers] for net in nets])
    via_ohms = numpy.array([net["via_ohms"] for net in nets])
    vias = numpy.array([[net["vias"].get(cut, 0) for cut in CUT_RESISTANCE] for net in nets])
    capacitance = numpy.array([parasitics[net["name"]][0] for net in nets])
    resistance = numpy.array([parasitics[net["name"]][1] for net in nets])
    return {
        "lengths": lengths,
        "via_ohms": via_ohms,
        "vias": vias,
        "capacitance": capacitance,
        "resistance": resistance,
        "c": nonnegative_least_squares(lengths, capacitance),
        "r": nonnegative_least_squares(lengths, resistance - via_ohms),
    }


def quality(lengths, via_ohms, capacitance, resistance, c, r):
    fitted_c = lengths @ c
    fitted_r = lengths @ r + via_ohms
    length = lengths.sum(axis=1)

    def spread(fitted, extracted, kept):
        kept = kept & (extracted > 0)
        if not kept.any():
            return "no net"
        low, middle, high = numpy.percentile(fitted[kept] / extracted[kept], [5, 50, 95])
        return f"{low:.3f} / {middle:.3f} / {high:.3f}"

    lines = [f"estimate/extracted total C {fitted_c.sum() / capacitance.sum():.4f}, total R {fitted_r.sum() / resistance.sum():.4f}"]
    for shortest in LONG_NETS:
        kept = length >= shortest
        lines.append(f"per net over {int(kept.sum())} nets of {shortest:g} um or more (5% / median / 95%):"
                     f" C {spread(fitted_c, capacitance, kept)}, R {spread(fitted_r, resistance, kept)}")
    return lines


def report_quality(title, lines):
    print(f"{title}: {lines[0]}")
    for line in lines[1:]:
        print(f"  {line}")


# TCL
def shell_path(path):
    text = str(path)
    home = os.environ.get("FLOW_HOME")
    if home and text.startswith(home.rstrip("/") + "/"):
        return "$FLOW_HOME" + text[len(home.rstrip("/")):]
    return shlex.quote(text)


def remake_command(args):
    words = ["python3", "scripts/fit_layer_rc.py", "--def", shell_path(args.layout)]
    words += ["--lef"] + [shell_path(path) for path in args.lef]
    for corner, path in args.spef:
        words += ["--spef", f"{corner}={shell_path(path)}"]
    words += ["--platform-rc", shell_path(args.platform_rc), "--out", shell_path(args.out)]
    return " ".join(words)


def write_tcl(args, corners, fit_layers, unfitted, cut_layers):
    lines = [f"# Generated by scripts/fit_layer_rc.py from {args.layout} and its sign-off extraction "
             f"({', '.join(f'{corner} {path}' for corner, path in args.spef)}); remake with the command below.",
             f"# {remake_command(args)}",
             "",
             "# Values are in kohm and pF per um. Wire values carry the nets' via resistance spread over their length,",
             "# because placement estimates see no vias.",
             f"# {', '.join(unfitted)} carry no routed wire in the fitted layout and keep the platform's values."
             if unfitted else None]
    shared = {values["body"] for values in corners.values()}
    if len(shared) == 1 and len(corners) > 1:
        lines.append("# The corners share one extraction and differ by the C_UNIT of their SPEFs ("
                     + ", ".join(f"{corner} {values['c_scale']:g} pF" for corner, values in corners.items()) + ").")
    for corner, values in corners.items():
        lines += ["", f"# {corner.upper()} CORNER"]
        for index, layer in enumerate(fit_layers):
            lines.append(f"set_layer_rc -corner {corner} -layer {layer} -resistance {values['r'][index] / 1000:.5E}"
                         f" -capacitance {values['c'][index]:.5E}")
        for cut in cut_layers:
            lines.append(f"set_layer_rc -corner {corner} -via {cut} -resistance {CUT_RESISTANCE[cut] / 1000:.5E}")
        for kind in ("signal", "clock"):
            resistance, capacitance = values["wire"][kind]
            lines.append(f"set_wire_rc -corner {corner} -{kind} -resistance {resistance / 1000:.5E} -capacitance {capacitance:.5E}")
    Path(args.out).write_text("\n".join(line for line in lines if line is not None) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--spef", action="append", required=True, type=lambda text: tuple(text.split("=", 1)),
                        help="CORNER=PATH, once per corner; the first is fitted")
    parser.add_argument("--platform-rc", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--min-nets", type=int, default=50)
    parser.add_argument("--min-found", type=float, default=0.95)
    args = parser.parse_args()
    if any(len(item) != 2 for item in args.spef):
        parser.error("--spef takes CORNER=PATH")

    # INPUTS
    layers, vias = read_lef(args.lef)
    design = read_def(args.layout, layers, vias)
    platform_layers, platform_vias, platform_wires = read_platform_rc(args.platform_rc)
    routing = [layer for layer, kind in layers.items() if kind == "ROUTING"]
    signal_nets = {name: net for name, net in design["nets"].items() if net["use"] not in SKIPPED_USES}
    for name, net in signal_nets.items():
        net["name"] = name

    # LAYERS TO FIT
    routed_layers = {layer for net in signal_nets.values() for layer, length in net["lengths"].items() if length > 0}
    fit_layers = [layer for layer in routing if layer in routed_layers]
    unfitted = [layer for layer in routing if layer not in routed_layers]

    # FIT PER DISTINCT EXTRACTION
    fits, corners = {}, {}
    for corner, path in args.spef:
        body = spef_body_digest(path)
        if body not in fits:
            parasitics = read_spef(path)
            found = [name for name in signal_nets if name in parasitics]
            share = len(found) / len(signal_nets)
            print(f"{path}: {len(parasitics)} nets, {len(found)} of the DEF's {len(signal_nets)} signal nets ({share:.1%})")
            if share < args.min_found:
                raise FitError(f"{path} has only {share:.1%} of the signal nets of {args.layout}; "
                               f"they do not belong together (at least {args.min_found:.0%} needed)")
            routed = [signal_nets[name] for name in found if sum(signal_nets[name]["lengths"].values()) > 0]
            data = [net for net in routed if net["use"] != "CLOCK"]
            clock = [net for net in routed if net["use"] == "CLOCK"]
            counts = {layer: sum(1 for net in data if net["lengths"].get(layer, 0.0) > 0) for layer in fit_layers}
            sparse = [f"{layer} ({counts[layer]} net{'s' * (counts[layer] != 1)})" for layer in fit_layers if counts[layer] < args.min_nets]
            if sparse:
                raise FitError(f"too few data nets to fit {', '.join(sparse)}; at least {args.min_nets} are needed")
            fits[body] = {"data": fit_nets(data, fit_layers, parasitics),
                          "clock": fit_nets(clock, fit_layers, parasitics) if clock else None,
                          "first": corner, "counts": counts}
        fit = fits[body]
        empty = [layer for index, layer in enumerate(fit_layers) if fit["data"]["c"][index] <= 0 or fit["data"]["r"][index] <= 0]
        if empty:
            raise FitError(f"the fit leaves no capacitance or resistance on {', '.join(empty)}")
        c_scale, r_scale = spef_units(path)
        values = {"c": fit["data"]["c"] * c_scale, "r": fit["data"]["r"] * r_scale, "wire": {}, "fit": fit,
                  "c_scale": c_scale, "r_scale": r_scale, "body": body}
        for kind, part in (("signal", fit["data"]), ("clock", fit["clock"] or fit["data"])):
            length = part["lengths"].sum()
            values["wire"][kind] = (part["resistance"].sum() * r_scale / length, part["capacitance"].sum() * c_scale / length)
        corners[corner] = values
        if fit["first"] != corner:
            print(f"{path}: same extraction as corner {fit['first']}, in units of {c_scale:g} pF and {r_scale:g} ohm")

    # REPORT
    for corner, values in corners.items():
        print(f"\ncorner {corner} (SPEF units {values['c_scale']:g} pF, {values['r_scale']:g} ohm)")
        print(f"{'layer':<10} {'nets':>6} {'length um':>11} {'C fF/um':>9} {'platform':>9} {'R ohm/um':>9} {'platform':>9}")
        data, counts = values["fit"]["data"], values["fit"]["counts"]
        for index, layer in enumerate(fit_layers):
            platform_r, platform_c = platform_layers.get(layer, (float("nan"), float("nan")))
            print(f"{layer:<10} {counts[layer]:>6} {data['lengths'][:, index].sum():>11.0f} {values['c'][index] * 1e3:>9.4f}"
                  f" {platform_c * 1e3:>9.4f} {values['r'][index]:>9.4f} {platform_r * 1e3:>9.4f}")
        for cut in CUT_RESISTANCE:
            if cut in layers:
                print(f"{cut:<10} via {CUT_RESISTANCE[cut]:>6g} ohm, platform {platform_vias.get(cut, float('nan')) * 1e3:g} ohm")
        for kind in ("signal", "clock"):
            resistance, capacitance = values["wire"][kind]
            platform_r, platform_c = platform_wires.get(kind, (float("nan"), float("nan")))
            print(f"wire {kind:<6} C {capacitance * 1e3:.4f} fF/um (platform {platform_c * 1e3:.4f}),"
                  f" R {resistance:.4f} ohm/um (platform {platform_r * 1e3:.4f})")
    for body, fit in fits.items():
        corner = fit["first"]
        c_scale, r_scale = corners[corner]["c_scale"], corners[corner]["r_scale"]
        data, clock = fit["data"], fit["clock"]
        c, r = data["c"], data["r"]
        print(f"\nfit quality, extraction of corner {corner}")
        report_quality(f"data nets ({len(data['capacitance'])})",
                       quality(data["lengths"], data["via_ohms"], data["capacitance"], data["resistance"], c, r))
        platform_c = numpy.array([platform_layers.get(layer, (0, 0))[1] for layer in fit_layers]) / c_scale
        platform_r = numpy.array([platform_layers.get(layer, (0, 0))[0] for layer in fit_layers]) * 1e3 / r_scale
        platform_via = numpy.array([platform_vias.get(cut, 0.0) * 1e3 / r_scale for cut in CUT_RESISTANCE])
        report_quality("platform values on the data nets",
                       quality(data["lengths"], data["vias"] @ platform_via, data["capacitance"], data["resistance"],
                               platform_c, platform_r))
        if clock is not None:
            report_quality(f"data fit on clock nets ({len(clock['capacitance'])})",
                           quality(clock["lengths"], clock["via_ohms"], clock["capacitance"], clock["resistance"], c, r))
            print("clock nets fitted alone (fF/um, ohm/um): " + ", ".join(
                f"{layer} {clock['c'][index] * c_scale * 1e3:.4f} {clock['r'][index] * r_scale:.4f}"
                for index, layer in enumerate(fit_layers)))

    cut_layers = [cut for cut in CUT_RESISTANCE if layers.get(cut) == "CUT"]
    write_tcl(args, corners, fit_layers, unfitted, cut_layers)
    print(f"\nwrote {args.out}")


if __name__ == "__main__":
    try:
        main()
    except FitError as error:
        print(f"fit_layer_rc: error: {error}")
        sys.exit(1)
