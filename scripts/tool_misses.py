#!/usr/bin/env python3
"""Accept an early sign-off run's failures only where signoff/pending holds them
as limits of the tool, item by item and port by port.

usage: tool_misses.py LEVEL REPORT_JSON PENDING NETLIST
"""
import fnmatch
import json
import re
import sys

# the ports that each tool row may name, by the item's kind
ROW_PORTS = {
    "input_delay": ("input", "ch[0-7]_*"),
    "output_delay": ("output", "ch[0-7]_*"),
}

PORT_LIST = re.compile(r"^(?P<ports>[^:]+?)(?: and (?P<more>\d+) more)?: ")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([\w$]+)\s*;")


def tool_rows(pending, level):
    rows = []
    with open(pending) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if len(fields) < 2 or not fields[1].startswith("tool:"):
                continue
            key = fields[0].split(":")
            if key[0] == level:
                rows.append(key[1:])
    return rows


def top_ports(netlist, top):
    ports = {"input": [], "output": []}
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"^module\s+\\?{re.escape(top)}\s*\(", line) is not None
                continue
            if line.startswith("endmodule"):
                break
            match = DECLARATION.match(line)
            if not match:
                continue
            direction, msb, lsb, name = match.groups()
            if msb is None:
                ports[direction].append(name)
            else:
                low, high = sorted((int(msb), int(lsb)))
                ports[direction].extend(f"{name}[{bit}]" for bit in range(low, high + 1))
    if not inside:
        raise SystemExit(f"tool_misses: module {top} not found in {netlist}")
    return ports


def main():
    level, report_path, pending, netlist = sys.argv[1:5]
    with open(report_path) as handle:
        report = json.load(handle)
    rows = tool_rows(pending, level)
    ports = top_ports(netlist, report["top"])
    misses = 0
    unknown = 0

    for check, result in report["checks"].items():
        if result["status"] != "fail":
            continue
        failing = [item for item in result["items"] if item["status"] == "fail"]
        if not failing:
            print(f"FAIL {level}:{check}: fails with no failing item")
            unknown += 1
            continue
        for item in failing:
            name = item["name"]
            key = f"{level}:{check}:{name}"
            covered = any(
                len(row) == 2 and row[0] == check and fnmatch.fnmatchcase(name, row[1])
                for row in rows
            )
            if not covered:
                print(f"FAIL {key}: no tool row in {pending}")
                unknown += 1
                continue

            # a row on a port item covers the ports of its kind and no other
            kind = name.split("/")[0]
            if kind in ROW_PORTS:
                direction, pattern = ROW_PORTS[kind]
                match = PORT_LIST.match(item["text"])
                if not match:
                    print(f"FAIL {key}: ports not read from '{item['text']}'")
                    unknown += 1
                    continue
                named = [port.strip() for port in match["ports"].split(",")]
                count = len(named) + int(match["more"] or 0)
                expected = fnmatch.filter(ports[direction], pattern)
                strangers = [port for port in named if not fnmatch.fnmatchcase(port, pattern)]
                if strangers or count != len(expected):
                    print(f"FAIL {key}: {count} ports ({', '.join(named)} first) against the "
                          f"{len(expected)} {direction}s {pattern} that the row covers")
                    unknown += 1
                    continue
                print(f"known miss: {key} ({count} {direction}s {pattern}, {pending})")
            else:
                print(f"known miss: {key} ({pending})")
            misses += 1

    if unknown or not misses:
        print(f"tool_misses: {unknown} failing items not covered, {misses} covered")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
