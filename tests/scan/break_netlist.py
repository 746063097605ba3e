#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import trace_chains


def statement_span(text, instance):
    written = instance if re.match(r"^[A-Za-z_][\w$]*$", instance) else f"\\{instance} "
    start = text.find(f" {written} (")
    if start < 0:
        sys.exit(f"scan break: instance {instance} not found")
    return start, text.index(");", start)


def pin_net(text, instance, pin):
    start, end = statement_span(text, instance)
    found = re.search(rf"\.{pin}\(([^)]*)\)", text[start:end])
    return found.group(1)


def set_pin(text, instance, pin, net):
    start, end = statement_span(text, instance)
    statement = re.sub(rf"\.{pin}\([^)]*\)", lambda match: f".{pin}({net})", text[start:end])
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", choices=("cut", "swap", "enable"), required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", action="append", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    modules = trace_chains.read_modules([args.netlist], ports_only=False)
    cells = trace_chains.read_modules(args.cells, ports_only=True)
    level = trace_chains.Level(modules, cells, "scan_in", "scan_out")
    chains = [chain for chain in level.trace(args.top).values() if not chain.problem]
    if not chains:
        sys.exit("scan break: no intact chain to break")
    longest = max(chains, key=lambda chain: len(chain.flops))
    flops = [trace_chains.name(flop) for flop in longest.flops]
    middle = flops[len(flops) // 2]

    with open(args.netlist) as handle:
        text = handle.read()

    # Swapping two scan inputs closes the flops between them into a loop that
    # no scan port reaches.
    if args.mode == "cut":
        text = set_pin(text, middle, "SI", "")
        print(f"scan break: SI of {middle} on the chain to {longest.scan_out} left open")
    elif args.mode == "swap":
        first = flops[len(flops) // 3]
        second = flops[2 * len(flops) // 3]
        first_net = pin_net(text, first, "SI")
        second_net = pin_net(text, second, "SI")
        text = set_pin(text, first, "SI", second_net)
        text = set_pin(text, second, "SI", first_net)
        print(f"scan break: SI of {first} and {second} on the chain to {longest.scan_out} swapped")
    else:
        text = set_pin(text, middle, "SE", "1'b0")
        print(f"scan break: SE of {middle} on the chain to {longest.scan_out} tied low")

    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
