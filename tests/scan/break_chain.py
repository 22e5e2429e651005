#!/usr/bin/env python3
import argparse
import re
import sys

PIN = r"\.{pin}\(\s*(\\\S+\s|[^()\s]+)\s*\)"


def read_chains(path):
    chains = []
    for line in open(path):
        if line.startswith("chain "):
            chains.append([])
        elif line.strip():
            chains[-1].append(line.strip())
    return chains


# Start and end of the statement of one instance
def instance_span(text, name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        pattern = re.escape(name) + r"\b"
    else:
        pattern = re.escape("\\" + name) + r"\s"
    match = re.search(r"\n\s*\w+\s+" + pattern + r"\s*\(", text)
    if not match:
        sys.exit(f"break_chain: no instance {name}")
    end = text.index(");", match.end())
    return match.start(), end + 2


def connection(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(PIN.format(pin=pin), text[start:end])
    if not match:
        sys.exit(f"break_chain: {name} has no pin {pin}")
    return match.group(1).strip()


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    statement, count = re.subn(PIN.format(pin=pin), lambda match: f".{pin}({net} )", text[start:end], count=1)
    if count != 1:
        sys.exit(f"break_chain: {name} has no pin {pin}")
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one scan chain fault.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain report of the good netlist")
    parser.add_argument("--fault", choices=["swap", "enable", "gate"], required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()
    chains = read_chains(args.chains)
    if len(chains) < 6 or min(len(chain) for chain in chains) < 4:
        sys.exit("break_chain: the chain report has too few chains or flops")

    # Scan data of the middle flops of chains 2 and 5 trade places.
    if args.fault == "swap":
        middle = len(chains[2]) // 2
        first, second = chains[2][middle], chains[5][middle]
        first_net = connection(text, first, "SCD")
        second_net = connection(text, second, "SCD")
        text = reconnect(text, first, "SCD", second_net)
        text = reconnect(text, second, "SCD", first_net)
        print(f"swapped SCD of {first} (chain 2, flop {middle}) and {second} (chain 5, flop {middle})")

    # The middle flop of chain 3 loses its scan enable, so it captures D while the rest shift.
    if args.fault == "enable":
        middle = len(chains[3]) // 2
        flop = chains[3][middle]
        text = reconnect(text, flop, "SCE", "1'b0")
        print(f"tied SCE of {flop} (chain 3, flop {middle}) low")

    # The gate in front of scan_out[4] takes test_mode through one added inverter, so the
    # port stays low in test mode.
    if args.fault == "gate":
        gate = "scan_out_gate_4"
        test_net = connection(text, gate, "B")
        text = reconnect(text, gate, "B", "bad_test_mode_n")
        cut = text.rindex("endmodule")
        text = (text[:cut] + "  wire bad_test_mode_n;\n"
                + f"  sg13g2_inv_1 bad_test_mode_inverter (.A({test_net}), .Y(bad_test_mode_n));\n" + text[cut:])
        print(f"{gate} takes {test_net} through an added inverter")

    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
