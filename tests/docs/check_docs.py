#!/usr/bin/env python3
"""Checks the project's documents and run records.

Every reStructuredText file given is parsed with docutils, and any message
of level warning or above fails it (a short title underline, a broken list
or table, an unknown directive). Every CSV file given must read as rows of
as many fields as its header. The check prints one line for each file and
a summary line, and exits non-zero if any file fails or none was given.
"""
import csv
import io
import sys

try:
    import docutils.core
    import docutils.utils
except ImportError:
    print("check-docs: FAIL, python3 has no docutils module (Debian package python3-docutils)")
    sys.exit(1)


def check_rst(path):
    text = open(path, encoding="utf-8").read()
    messages = io.StringIO()
    try:
        docutils.core.publish_doctree(
            text,
            source_path=path,
            settings_overrides={"warning_stream": messages, "report_level": 2, "halt_level": 5},
        )
    except Exception as error:  # a crash of the parser is a failure, never a pass
        return [f"parser stopped: {error}"]
    return [line for line in messages.getvalue().splitlines() if line.strip()]


def check_csv(path):
    rows = list(csv.reader(open(path, encoding="utf-8", newline="")))
    if not rows:
        return ["empty file"]
    width = len(rows[0])
    problems = []
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != width:
            problems.append(f"line {number}: {len(row)} fields, the header has {width}")
    return problems


def main(paths):
    if not paths:
        print("check-docs: FAIL, no file given")
        return 1
    failed = 0
    for path in paths:
        try:
            problems = check_csv(path) if path.endswith(".csv") else check_rst(path)
        except OSError as error:
            problems = [str(error)]
        if problems:
            failed += 1
            print(f"FAIL {path}")
            for problem in problems[:10]:
                print(f"  {problem}")
        else:
            print(f"pass {path}")
    print(f"check-docs: {len(paths) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
