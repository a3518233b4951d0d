#!/usr/bin/env python3
"""Judge one unit-bench run from its log: the exit status and a line that must appear."""

import re
import sys


def main():
    if len(sys.argv) != 5:
        print("usage: judge.py NAME pass|fail PATTERN LOG")
        return 2
    name, expected, pattern, log = sys.argv[1:]
    try:
        text = open(log).read()
    except OSError as error:
        print(f"FAIL  {name}: no log ({error})")
        return 1

    status = re.findall(r"^SIM_EXIT (\d+)$", text, re.M)
    if len(status) != 1:
        print(f"FAIL  {name}: no exit status in {log}")
        return 1
    exited = int(status[0])
    found = re.search(pattern, text, re.M) is not None

    if expected == "pass":
        good = exited == 0 and found
        what = "passes"
    elif expected == "fail":
        good = exited not in (0, 124) and found
        what = "fails as it must"
    else:
        print(f"FAIL  {name}: unknown expectation {expected}")
        return 1

    if good:
        print(f"PASS  {name}: {what}")
        return 0
    reason = f"exit {exited}" + ("" if found else f", no line matching '{pattern}'")
    print(f"FAIL  {name}: expected to {expected}, {reason} ({log})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
