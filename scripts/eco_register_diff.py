"""Compare two gate netlists register by register: next-state function and reset value.

Registers pair by name (the synthesis suffix after '$' is dropped). Each register's value is
taken in the RTL's polarity, which the suffix gives: a register that a reset-low flop holds
inverted (reset value 1) reads the same as one held true. With --by-storage the values that
the flops hold are compared instead, and every reset-low flop starts at 0 in both netlists. Next-state functions are compared by random simulation over the
registers, macro outputs and ports of both netlists, with the scan enable and test mode low.
"""
import argparse
import random
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Q", "Q_N", "Y", "X", "GCLK", "L_HI", "L_LO"}
HELD_LOW = {"scan_en", "test_mode"}


def read_liberty(paths):
    functions = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
            start = match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body):
                functions.setdefault(match.group(1), {})[pin.group(1)] = pin.group(2)
    return functions


def clean(net):
    return net.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path, functions, by_storage=False):
        text = open(path).read()
        self.cells = {}
        self.driver = {}
        for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            pins = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
            name = clean(name)
            self.cells[name] = (master, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or pin.startswith("A_DOUT") or pin.startswith("B_DOUT"):
                    self.driver[net] = (name, pin)
        for match in re.finditer(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M):
            self.driver[clean(match.group(1))] = ("=", clean(match.group(2)))
        self.functions = functions
        self.registers = {}
        for name, (master, pins) in self.cells.items():
            if "D" in pins and "Q" in pins and ("dfr" in master or "sdf" in master or "dfrbp" in master):
                base = name.split("$")[0]
                inverted = not by_storage and ("_PN1" in name or "_PP1" in name or "_NN1" in name)
                self.registers[base] = (name, master, pins, inverted)
        self.register_of_net = {}
        for base, (name, master, pins, inverted) in self.registers.items():
            self.register_of_net[pins["Q"]] = (base, inverted)
        if not self.registers:
            sys.exit(f"eco_register_diff: no registers read from {path}")


SEGMENTS = 32
bus_bias = {}


def biased_word(key, width):
    """Each segment of the samples is even, mostly low or mostly high for a whole bus, so that
    wide decodes (an address equal to zero, say) are met together with their enables."""
    name = key[-1] if isinstance(key[-1], str) else str(key)
    bus = re.sub(r"\[\d+\]$", "", name)
    size = width // SEGMENTS
    word = 0
    for segment in range(SEGMENTS):
        bias = bus_bias.setdefault((bus, segment), random.choice("elh"))
        bits = random.getrandbits(size)
        for _ in range(4):
            if bias == "l":
                bits &= random.getrandbits(size)
            elif bias == "h":
                bits |= random.getrandbits(size)
        word |= bits << (segment * size)
    return word


def python_expression(function):
    return function.replace("!", "~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")


class Simulation:
    def __init__(self, netlist, variables, width):
        self.netlist = netlist
        self.variables = variables
        self.mask = (1 << (width - width % SEGMENTS)) - 1
        self.values = {}

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = biased_word(key, self.mask.bit_length())
        return self.variables[key]

    def net(self, net):
        net = clean(net)
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            value, missing = self.evaluate(current)
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = value
            stack.pop()
        return self.values[net]

    def evaluate(self, net):
        if re.fullmatch(r"1'b[01]", net):
            return (self.mask if net.endswith("1") else 0), []
        if net in self.netlist.register_of_net:
            base, inverted = self.netlist.register_of_net[net]
            value = self.variable(("register", base))
            return (value ^ self.mask if inverted else value), []
        driver = self.netlist.driver.get(net)
        if driver is None:
            port = re.sub(r"\[\d+\]$", "", net)
            if port in HELD_LOW:
                return 0, []
            return self.variable(("port", net)), []
        name, pin = driver
        if name == "=":
            if pin in self.values:
                return self.values[pin], []
            return None, [pin]
        master, pins = self.netlist.cells[name]
        if master.startswith("sg13g2_tie"):
            return (self.mask if "hi" in master else 0), []
        function = self.netlist.functions.get(master, {}).get(pin)
        if function is None or "lgcp" in master:
            return self.variable(("output", name, pin)), []
        inputs = set(re.findall(r"[A-Za-z_]\w*", function))
        missing = [pins[i] for i in inputs if clean(pins[i]) not in self.values and not self.leaf(pins[i])]
        if missing:
            return None, [clean(m) for m in missing]
        env = {i: self.leaf_value(pins[i]) for i in inputs}
        return eval(python_expression(function), {}, env) & self.mask, []

    def leaf(self, net):
        return False

    def leaf_value(self, net):
        return self.net(net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="netlist of the frozen layout")
    parser.add_argument("--after", required=True, help="netlist to compare with it")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--samples", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--expect-none", action="store_true", help="fail on any difference")
    parser.add_argument("--by-storage", action="store_true",
                        help="compare the values that the flops hold, as after a metal change, whose registers "
                             "keep the names and so the reset suffixes that their frozen cells had")
    args = parser.parse_args()

    random.seed(args.seed)
    functions = read_liberty(args.liberty)
    before = Netlist(args.before, functions, args.by_storage)
    after = Netlist(args.after, functions, args.by_storage)

    only_before = sorted(set(before.registers) - set(after.registers))
    only_after = sorted(set(after.registers) - set(before.registers))
    variables = {}
    simulate_before = Simulation(before, variables, args.samples)
    simulate_after = Simulation(after, variables, args.samples)

    changed = []
    for base in sorted(set(before.registers) & set(after.registers)):
        name_before, _, pins_before, inverted_before = before.registers[base]
        name_after, _, pins_after, inverted_after = after.registers[base]
        reasons = []
        if inverted_before != inverted_after:
            reasons.append(f"reset value {int(inverted_before)} -> {int(inverted_after)}")
        mask = simulate_before.mask
        next_before = simulate_before.net(pins_before["D"]) ^ (mask if inverted_before else 0)
        next_after = simulate_after.net(pins_after["D"]) ^ (mask if inverted_after else 0)
        if next_before != next_after:
            differing = bin(next_before ^ next_after).count("1")
            reasons.append(f"next state differs in {differing} of {args.samples} samples")
        reset_before = simulate_before.net(pins_before["RESET_B"]) if "RESET_B" in pins_before else mask
        reset_after = simulate_after.net(pins_after["RESET_B"]) if "RESET_B" in pins_after else mask
        if reset_before != reset_after:
            reasons.append("reset differs")
        if reasons:
            changed.append((base, name_before, name_after, reasons))

    print(f"registers: {len(before.registers)} before, {len(after.registers)} after, "
          f"{len(set(before.registers) & set(after.registers))} paired")
    for base in only_before:
        print(f"ONLY BEFORE {base}")
    for base in only_after:
        print(f"ONLY AFTER {base}")
    for base, name_before, name_after, reasons in changed:
        print(f"CHANGED {base}: {'; '.join(reasons)} ({name_before} -> {name_after})")
    print(f"changed registers: {len(changed)}")
    if only_before or only_after:
        sys.exit(1)
    if args.expect_none and changed:
        sys.exit(1)


if __name__ == "__main__":
    main()
