#!/usr/bin/env python3
"""Reads the verdict of one sign-off run for 'make signoff'.

    signoff_verdict.py LEVEL REPORT_JSON

The sign-off command exits 0 for SIGNOFF PASS and for SIGNOFF OPEN, so the
verdict is read from its report. Exit status:
  0  PASS
  3  OPEN: one line per failed item is printed, with its figure and the
     reason that the pending list gives
  1  any other verdict, or a report that can't be read (no verdict is no pass)
"""
import json
import sys


def main() -> int:
    if len(sys.argv) != 3:
        print("usage: signoff_verdict.py LEVEL REPORT_JSON", file=sys.stderr)
        return 1
    level, path = sys.argv[1], sys.argv[2]
    try:
        with open(path) as source:
            report = json.load(source)
        verdict = report["verdict"]
        checks = report["checks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"VERDICT {level}: no verdict read from {path}: {error}")
        return 1
    if verdict == "PASS":
        print(f"VERDICT {level}: PASS")
        return 0
    if verdict != "OPEN":
        print(f"VERDICT {level}: {verdict}")
        return 1
    lines = []
    for name, check in checks.items():
        if check.get("status") != "open":
            continue
        for item in check.get("items", []):
            if item.get("status") == "pass":
                continue
            reason = item.get("pending", "")
            lines.append(f"OPEN {level} {name}:{item.get('name', '?')}: "
                         f"{item.get('text', '?')}; pending: {reason}")
    if not lines:
        print(f"VERDICT {level}: OPEN, but no open item was found in {path}")
        return 1
    print(f"VERDICT {level}: OPEN")
    print("\n".join(lines))
    return 3


if __name__ == "__main__":
    sys.exit(main())
