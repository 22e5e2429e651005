"""Plan a metal-only change: map each changed register of a resynthesized netlist onto edits of
the frozen netlist.

A register whose reset value flipped is rewired to hold its value true (an inverter moves from
its output to its data input). A register whose next state changed must differ from the frozen
one by a term that one net, or the AND of two nets, of the frozen netlist gives: the new next
state is then the old one XOR that term. Anything else stops the plan.
"""
import argparse
import random
import sys

import eco_register_diff as diff


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--samples", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    random.seed(args.seed)
    functions = diff.read_liberty(args.liberty)
    before = diff.Netlist(args.before, functions)
    after = diff.Netlist(args.after, functions)
    if set(before.registers) != set(after.registers):
        sys.exit("eco_plan: the netlists do not have the same registers")

    variables = {}
    simulate_before = diff.Simulation(before, variables, args.samples)
    simulate_after = diff.Simulation(after, variables, args.samples)
    mask = simulate_before.mask

    # every net of the frozen netlist, simulated once
    for net in list(before.driver):
        simulate_before.net(net)
    for net in before.register_of_net:
        simulate_before.net(net)
    nets = {net: value for net, value in simulate_before.values.items() if not net.startswith("1'b")}

    plan = []
    for base in sorted(before.registers):
        name_before, _, pins_before, inverted_before = before.registers[base]
        _, _, pins_after, inverted_after = after.registers[base]
        if inverted_before and not inverted_after:
            plan.append(f"hold_true {name_before}")
        elif inverted_before != inverted_after:
            sys.exit(f"eco_plan: {base} would need a reset value of 1 from a reset-low flop")

        next_before = simulate_before.net(pins_before["D"]) ^ (mask if inverted_before else 0)
        next_after = simulate_after.net(pins_after["D"]) ^ (mask if inverted_after else 0)
        term = next_before ^ next_after
        if not term:
            continue
        if term == mask:
            sys.exit(f"eco_plan: {base} changes in every sample")

        single = sorted(net for net, value in nets.items() if value == term)
        if single:
            plan.append(f"xor_term {name_before} {single[0]}")
            continue
        covering = sorted(net for net, value in nets.items() if value & term == term and value != mask)
        pair = None
        for position, first in enumerate(covering):
            for second in covering[position + 1:]:
                if nets[first] & nets[second] == term:
                    pair = (first, second)
                    break
            if pair:
                break
        if pair is None:
            sys.exit(f"eco_plan: no net or pair of nets gives the change of {base}")
        plan.append(f"xor_term {name_before} {pair[0]} {pair[1]}")

    with open(args.out, "w") as handle:
        handle.write("# Written by scripts/eco_plan.py from the frozen and the resynthesized netlist\n")
        for line in plan:
            handle.write(line + "\n")
    print("\n".join(plan))


if __name__ == "__main__":
    main()
