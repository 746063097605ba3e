#!/usr/bin/env python3
import argparse
import hashlib
import json
import pathlib
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")
NUMBER = r"([0-9]+(?:\.[0-9]*)?(?:[eE][+-]?[0-9]+)?)"
DROP_TEXT = re.compile(rf"^\s*{NUMBER}\s*%\s*\(at most [^)]*\),\s*{NUMBER}\s*mV")


def result(ok, name, text):
    print(f"{'pass' if ok else 'FAIL'} {name}: {text}")
    return ok


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_level(name, folder, limits_file, configuration):
    """Worst drop of each rail in percent and mV, or None where it can't be read."""
    drops = {rail: None for rail in RAILS}
    ok = True
    limits = tomllib.loads(pathlib.Path(limits_file).read_text())
    share = limits["limits"]["ir_drop_pct"]
    odb = tomllib.loads(pathlib.Path(configuration).read_text())["files"]["odb"]

    report_file = pathlib.Path(folder) / "report.json"
    if not report_file.is_file():
        result(False, f"ir {name}", f"{report_file} is missing")
        return drops, False
    report = json.loads(report_file.read_text())
    if report.get("name") != name:
        result(False, f"ir {name}", f"{report_file} is the report of {report.get('name')}")
        return drops, False

    # A report of an earlier layout says nothing of the current one.
    recorded = report.get("inputs", {}).get(odb)
    if not pathlib.Path(odb).is_file():
        ok &= result(False, f"ir {name} database", f"{odb} is missing")
    else:
        fresh = recorded == sha256(odb)
        ok &= result(fresh, f"ir {name} database",
                     f"{report_file} {'was' if fresh else 'was not'} made from {odb} as it is now")

    check = report.get("checks", {}).get("ir")
    if check is None or check.get("status") not in ("pass", "fail"):
        status = "not run" if check is None else check.get("status")
        result(False, f"ir {name}", f"the sign-off's ir check is {status} in {report_file}")
        return drops, False
    items = {item["name"]: item for item in check.get("items", [])}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        match = DROP_TEXT.match(item["text"]) if item else None
        if match is None:
            ok &= result(False, f"ir {name} {rail}", f"no drop of {rail} in {report_file}")
            continue
        percent, millivolts = float(match.group(1)), float(match.group(2))
        drops[rail] = (percent, millivolts)
        ok &= result(percent <= share, f"ir {name} {rail}",
                     f"{percent:.3f}% ({millivolts:.2f} mV), share at most {share:g}%")
    return drops, ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--total-pct", type=float, required=True)
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "FOLDER", "LIMITS", "CONFIGURATION"))
    arguments = parser.parse_args()

    ok = True
    levels = {}
    for name, folder, limits_file, configuration in arguments.level:
        levels[name], level_ok = read_level(name, folder, limits_file, configuration)
        ok &= level_ok

    # the levels' drops add along the supply path
    for rail in RAILS:
        missing = [name for name, drops in levels.items() if drops[rail] is None]
        if missing:
            ok &= result(False, f"ir total {rail}", f"no figure from {', '.join(missing)}")
            continue
        percent = sum(drops[rail][0] for drops in levels.values())
        millivolts = sum(drops[rail][1] for drops in levels.values())
        parts = " + ".join(f"{drops[rail][0]:.3f}" for drops in levels.values())
        ok &= result(percent <= arguments.total_pct + 1e-9, f"ir total {rail}",
                     f"{parts} = {percent:.3f}% ({millivolts:.2f} mV), at most {arguments.total_pct:g}%")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
