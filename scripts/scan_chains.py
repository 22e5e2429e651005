#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(
    r"\\\S+"                                   # escaped identifier, ends at white space
    r"|[A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?"
    r"|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+"
    r"|\d+"
    r"|[().,;=\[\]:{}]"
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

SCAN_FLOP = re.compile(r"^sg13g2_sdf")
SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dl[hl])")
BUFFER = re.compile(r"^sg13g2_(buf_|dlygate)")
GATE = re.compile(r"^sg13g2_and2_")   # test_mode gate in front of each scan_out
INVERTER = re.compile(r"^sg13g2_inv_")


class ChainError(Exception):
    pass


def normalize(name):
    if name.startswith("\\"):
        return name[1:]
    return re.sub(r"\s+", "", name)


# Output pins of every module in the cell and macro models
def read_directions(paths):
    outputs = {}
    for path in paths:
        text = COMMENT.sub(" ", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = set()
            for declaration in re.finditer(r"\boutput\b([^;]*);", match.group(2)):
                body = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
                body = re.sub(r"\b(wire|reg|logic)\b", " ", body)
                pins.update(name for name in re.findall(r"[A-Za-z_]\w*", body))
            outputs[match.group(1)] = pins
    return outputs


# Ports, cell instances and assigns of one flat module
def parse_netlist(path, top=None):
    text = COMMENT.sub(" ", open(path).read())
    tokens = TOKEN.findall(text)
    position = 0
    module = None
    ports = {}
    instances = {}
    assigns = []

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    while position < len(tokens):
        word = tokens[position]
        if word == "module":
            header = statement()
            if module is not None:
                raise ChainError(f"{path}: a second module {header[1]}, expected one flat module")
            module = normalize(header[1])
            if top and module != top:
                raise ChainError(f"{path}: module {module}, expected {top}")
        elif word in ("input", "output", "inout"):
            body = statement()
            width = 1
            low = 0
            names = body[1:]
            if len(body) > 1 and body[1] == "[":
                msb, lsb = int(body[2]), int(body[4])
                width = abs(msb - lsb) + 1
                low = min(msb, lsb)
                names = body[6:]
            for name in names:
                if name == ",":
                    continue
                ports[normalize(name)] = (word, width, low)
        elif word in ("wire", "reg", "supply0", "supply1", "tri"):
            statement()
        elif word == "assign":
            body = statement()
            if len(body) != 4 or body[2] != "=":
                raise ChainError(f"{path}: assign not understood: {' '.join(body)}")
            assigns.append((normalize(body[1]), normalize(body[3])))
        elif word == "endmodule":
            position += 1
        elif module is not None:
            body = statement()
            cell = body[0]
            name = normalize(body[1])
            if body[2] != "(" or body[-1] != ")":
                raise ChainError(f"{path}: instance not understood: {' '.join(body[:6])}")
            pins = {}
            index = 3
            while index < len(body) - 1:
                if body[index] == ",":
                    index += 1
                    continue
                if body[index] != "." or body[index + 2] != "(":
                    raise ChainError(f"{path}: instance {name}: only named connections are read")
                pin = body[index + 1]
                close = body.index(")", index + 3)
                net = body[index + 3:close]
                if len(net) > 1 and net[0] == "{" and net[-1] == "}":
                    pins[pin] = tuple(normalize(part) for part in net[1:-1] if part != ",")
                elif len(net) > 1:
                    raise ChainError(f"{path}: instance {name} pin {pin}: connection not understood")
                else:
                    pins[pin] = normalize(net[0]) if net else None
                index = close + 1
            instances[name] = (cell, pins)
        else:
            raise ChainError(f"{path}: text outside a module: {word}")
    if module is None:
        raise ChainError(f"{path}: no module")
    return module, ports, instances, assigns


def bus_bits(ports, name):
    direction, width, low = ports[name]
    if width == 1:
        return [name]
    return [f"{name}[{bit}]" for bit in range(low, low + width)]


def trace(netlist, outputs, scan_in="scan_in", scan_out="scan_out"):
    module, ports, instances, assigns = netlist
    for port in (scan_in, scan_out):
        if port not in ports:
            raise ChainError(f"no port {port}")

    drivers = {}
    for name, (cell, pins) in instances.items():
        if cell not in outputs:
            raise ChainError(f"no model for cell {cell} ({name})")
        for pin, connection in pins.items():
            if connection is None or pin not in outputs[cell]:
                continue
            for net in connection if isinstance(connection, tuple) else (connection,):
                if net in drivers:
                    raise ChainError(f"net {net} has two drivers: {drivers[net][0]} and {name}")
                drivers[net] = (name, pin)
    assigned = {left: right for left, right in assigns}

    # The source of a net through assigns, buffers and inverters, for the test_mode input of
    # the gate in front of each scan_out. Repair may drive that input through a pair of
    # inverters, so an even count of them still passes test_mode itself.
    def source(net):
        inverted = False
        for _ in range(64):
            if net in assigned:
                net = assigned[net]
            elif net in drivers and BUFFER.match(instances[drivers[net][0]][0]):
                net = instances[drivers[net][0]][1].get("A")
            elif net in drivers and INVERTER.match(instances[drivers[net][0]][0]):
                net = instances[drivers[net][0]][1].get("A")
                inverted = not inverted
            else:
                break
        return "~" + str(net) if inverted else net

    inputs = bus_bits(ports, scan_in)
    chains = []
    chained = set()
    for chain, start in enumerate(bus_bits(ports, scan_out)):
        net = start
        flops = []
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                raise ChainError(f"chain {chain}: loop at net {net}")
            seen.add(net)
            if net in assigned:
                net = assigned[net]
                continue
            if net in inputs:
                if net != inputs[chain]:
                    raise ChainError(f"chain {chain}: {start} traces back to {net}, not {inputs[chain]}")
                break
            if net in ports:
                raise ChainError(f"chain {chain}: reaches port {net}")
            if net not in drivers:
                raise ChainError(f"chain {chain}: net {net} has no driver")
            name, pin = drivers[net]
            cell, pins = instances[name]
            if SCAN_FLOP.match(cell):
                if pin == "Q_N":
                    inversions += 1
                elif pin != "Q":
                    raise ChainError(f"chain {chain}: {name} ({cell}) drives the chain from pin {pin}")
                if pins.get("SCD") is None:
                    raise ChainError(f"chain {chain}: {name} ({cell}) has no scan data input")
                flops.append(name)
                net = pins["SCD"]
            elif GATE.match(cell) and source(pins.get("B")) == "test_mode":
                net = pins.get("A")
                if net is None:
                    raise ChainError(f"chain {chain}: {name} ({cell}) has no input")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                if INVERTER.match(cell):
                    inversions += 1
                net = pins.get("A")
                if net is None:
                    raise ChainError(f"chain {chain}: {name} ({cell}) has no input")
            else:
                raise ChainError(f"chain {chain}: net {net} is driven by {name} ({cell}), not a scan path")
        flops.reverse()
        for flop in flops:
            if flop in chained:
                raise ChainError(f"chain {chain}: {flop} is in two chains")
            chained.add(flop)
        chains.append({"flops": flops, "invert": inversions % 2})

    outside = sorted(name for name, (cell, pins) in instances.items()
                     if SEQUENTIAL.match(cell) and name not in chained)
    return chains, outside


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat netlist, scan_out back to scan_in.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models, for pin directions")
    parser.add_argument("--top", default="gavelo_bin")
    parser.add_argument("--chains", type=int, default=8, help="expected number of chains")
    parser.add_argument("--max-spread", type=int, default=1, help="longest minus shortest chain, at most")
    parser.add_argument("--allow-outside", default=None, help="regular expression of flops that may stay off the chains")
    parser.add_argument("--plusargs", help="write the simulator's plusargs here")
    parser.add_argument("--report", help="write the chains here, one flop a line")
    args = parser.parse_args()

    try:
        outputs = read_directions(args.models)
        chains, outside = trace(parse_netlist(args.netlist, args.top), outputs)
    except (ChainError, OSError, IndexError, ValueError) as error:
        print(f"SCAN CHAINS FAIL: {error}")
        return 1

    problems = []
    if len(chains) != args.chains:
        problems.append(f"{len(chains)} chains, expected {args.chains}")
    lengths = [len(chain["flops"]) for chain in chains]
    if min(lengths) == 0:
        problems.append("an empty chain")
    if max(lengths) - min(lengths) > args.max_spread:
        problems.append(f"lengths {min(lengths)} to {max(lengths)}, spread over {args.max_spread}")
    allowed = re.compile(args.allow_outside) if args.allow_outside else None
    stray = [name for name in outside if not (allowed and allowed.search(name))]
    if stray:
        problems.append(f"{len(stray)} flops outside the chains, first {stray[:5]}")

    for index, chain in enumerate(chains):
        flops = chain["flops"]
        ends = f"{flops[0]} to {flops[-1]}" if flops else "empty"
        inverted = ", inverted" if chain["invert"] else ""
        print(f"chain {index}: {len(flops)} flops{inverted}, {ends}")
    print(f"{sum(lengths)} flops in {len(chains)} chains, {len(outside)} outside")

    if args.plusargs:
        with open(args.plusargs, "w") as handle:
            handle.write(f"+scan_chains={len(chains)}\n")
            for index, chain in enumerate(chains):
                handle.write(f"+scan_length{index}={len(chain['flops'])}\n")
                handle.write(f"+scan_invert{index}={chain['invert']}\n")
    if args.report:
        with open(args.report, "w") as handle:
            for index, chain in enumerate(chains):
                handle.write(f"chain {index} {len(chain['flops'])}\n")
                for flop in chain["flops"]:
                    handle.write(f"  {flop}\n")

    if problems:
        for problem in problems:
            print(f"SCAN CHAINS FAIL: {problem}")
        return 1
    print("SCAN CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
