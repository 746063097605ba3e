#!/usr/bin/env python3
"""The frozen table of the ECO's sign-off: what the change added, removed,
resized or moved against the release's final layout, from both DEF files."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")


def components(path):
    cells = {}
    count = None
    with open(path) as file:
        inside = False
        for line in file:
            if line.startswith("COMPONENTS "):
                inside = True
                count = int(line.split()[1])
                continue
            if inside and line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                match = COMPONENT.match(line)
                if not match:
                    sys.exit(f"frozen: unread component line in {path}: {line.strip()}")
                name, master, x, y, orient = match.groups()
                cells[name] = (master, int(x), int(y), orient)
    if count is None or len(cells) != count:
        sys.exit(f"frozen: {path} names {count} components and {len(cells)} were read")
    return cells


def pins(path):
    names = set()
    with open(path) as file:
        inside = False
        for line in file:
            if line.startswith("PINS "):
                inside = True
                continue
            if inside and line.startswith("END PINS"):
                break
            if inside and line.startswith("    - "):
                names.add(line.split()[1])
    return names


def toml_string(text):
    return '"' + text.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the release's final DEF")
    parser.add_argument("--final", required=True, help="the ECO's final DEF")
    parser.add_argument("--start-odb", required=True, help="the start database, as the table names it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before = components(args.start)
    after = components(args.final)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    moved = sorted(name for name in set(before) & set(after)
                   if before[name][0] == after[name][0] and before[name][1:] != after[name][1:])
    new_pins = sorted(pins(args.final) - pins(args.start))
    gone_pins = sorted(pins(args.start) - pins(args.final))
    if gone_pins:
        sys.exit(f"frozen: pins gone from the final layout: {' '.join(gone_pins)}")

    def fill(names):
        return sum(1 for name in names if name.startswith("FILLER_"))

    counts = {"added": added, "removed": removed, "resized": resized, "moved": moved}
    summary = ", ".join(f"{len(names)} {kind} ({fill(names)} of them fill)" for kind, names in counts.items())
    lines = [
        f"# written by flow/rpk_top_eco/frozen.py from {args.start} and {args.final}",
        f"# {summary}; new pins: {' '.join(new_pins)}",
        "[frozen]",
        f"start = {toml_string(args.start_odb)}",
        'keep = ["outline", "placement", "clock_tree", "pins"]',
        "except = [",
    ]
    # fill is not judged; a removed or moved cell breaks the placement, a
    # new flop the clock tree, and a new pin the pins
    def logic(names):
        return [name for name in names if not name.startswith("FILLER_")]

    flops = [name for name in logic(added) if re.match(r"^(SDF|DFF)", after[name][0])]
    for name in new_pins + logic(removed) + logic(moved) + flops:
        lines.append(f"  {toml_string(name)},")
    lines.append("]")
    lines.append('reason = "release 1.1 adds the error interrupt as an ECO on release 1.0\'s final top: '
                 'the cones of the changed and new registers of u_apb come in as new cells, with the buffers '
                 'that their repair adds, and the gates that only the old cones read are removed; released cells '
                 f'on rewired nets may be resized in place; the {len(flops)} new flops are new sinks of error[1]\'s clock net; '
                 'irq is a new port"')
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"frozen: {summary}; new pins {' '.join(new_pins)}")


if __name__ == "__main__":
    main()
