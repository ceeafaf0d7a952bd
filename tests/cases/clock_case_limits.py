#!/usr/bin/env python3
"""Limits and target of the clock check's damaged case, from the clock check's report on the layout itself.

Prints shell assignments: limits (insertion and skew, 5 ps over the layout's worst of each) and pin (the
latest sink of the clock with the latest insertion). Fails when the report holds no clock line."""
import re
import shlex
import sys

LINE = re.compile(r"^CLOCK (?:pass|FAIL): \S+ (\S+), (\d+) sinks, insertion ([-\d.]+) ps, skew ([-\d.]+) ps")
LATEST = re.compile(r"^  latest +([-\d.]+) ps (\S+)$")


def main(path):
    clocks = []
    with open(path) as report:
        for text in report:
            text = text.rstrip("\n")
            match = LINE.match(text)
            if match:
                clocks.append({"insertion": float(match.group(3)), "skew": float(match.group(4)), "pin": None})
                continue
            match = LATEST.match(text)
            if match and clocks:
                clocks[-1]["pin"] = match.group(2)
                continue
            if text.startswith("CLOCK") or text.startswith("  latest"):
                sys.exit(f"{path}: unparsed line: {text}")
    if not clocks or any(clock["pin"] is None for clock in clocks):
        sys.exit(f"{path}: no clock with its latest sink")
    latest = max(clocks, key=lambda clock: clock["insertion"])
    insertion = max(clock["insertion"] for clock in clocks) + 5.0
    skew = max(clock["skew"] for clock in clocks) + 5.0
    print(f"limits={shlex.quote(f'{insertion:.1f} {skew:.1f}')}")
    print(f"pin={shlex.quote(latest['pin'])}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: clock_case_limits.py REPORT")
    main(sys.argv[1])
