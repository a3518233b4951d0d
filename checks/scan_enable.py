"""Verdict of the scan enable timing in the shift mode: every endpoint timed, slack met at SS and FF."""

import argparse
import os
import re
import sys

CORNERS = (("slow", "setup"), ("fast", "hold"))
REASONS = {
    "constant_0": "held at 0",
    "constant_1": "held at 1",
    "unconstrained": "reached but unconstrained",
    "excluded": "cut by a false path or a disabled arc",
    "no_path": "not connected to scan_en",
}


def fail(name, reason):
    print("FAIL %s: %s" % (name, reason))
    sys.exit(1)


def read(name, folder, corner):
    """The run's lines as a dict; untimed endpoints as {reason: (count, examples)}."""
    path = os.path.join(folder, "scan_enable_%s.txt" % corner)
    try:
        text = open(path).read()
    except OSError as error:
        fail(name, "missing report: %s" % error)
    found = {"untimed": {}}
    for line in text.splitlines():
        match = re.match(r"^(run|netlist|spef|sdc|check) (.+)$", line)
        if match:
            found[match.group(1)] = match.group(2)
            continue
        match = re.match(r"^endpoints (\d+) (\d+) (\d+)$", line)
        if match:
            found["endpoints"] = tuple(int(value) for value in match.groups())
            continue
        match = re.match(r"^unannotated (\d+) ?(.*)$", line)
        if match:
            found["unannotated"] = (int(match.group(1)), match.group(2))
            continue
        match = re.match(r"^(timed|others|seconds) (\d+)$", line)
        if match:
            found[match.group(1)] = int(match.group(2))
            continue
        match = re.match(r"^worst (?:none|(-?[\d.]+) (\S+))$", line)
        if match:
            found["worst"] = (float(match.group(1)), match.group(2)) if match.group(1) else None
            continue
        match = re.match(r"^untimed (\S+) (\d+) (.*)$", line)
        if match and match.group(1) in REASONS:
            found["untimed"][match.group(1)] = (int(match.group(2)), match.group(3))
            continue
        fail(name, "unread line in %s: %s" % (path, line.strip()))
    for key in ("run", "check", "unannotated", "endpoints", "timed", "others", "worst"):
        if key not in found:
            fail(name, "no %s line in %s" % (key, path))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("reports", help="the folder that scan_enable.tcl wrote")
    arguments = parser.parse_args()
    name = "scan_enable_%s" % arguments.level

    runs = {}
    for corner, check in CORNERS:
        runs[corner] = read(name, arguments.reports, corner)
        if runs[corner]["check"] != check:
            fail(name, "the %s run timed %s, not %s" % (corner, runs[corner]["check"], check))
        bare, examples = runs[corner]["unannotated"]
        if bare:
            fail(name, "%d loaded drivers without parasitics at %s, such as %s" % (bare, corner, examples))
    counts = runs["slow"]["endpoints"]
    if runs["fast"]["endpoints"] != counts:
        fail(name, "endpoints differ between the corners: %s and %s" % (counts, runs["fast"]["endpoints"]))
    total = sum(counts)
    if not total:
        fail(name, "no scan enable endpoint in %s" % arguments.level)

    print("run %s" % runs["slow"]["run"])
    print("sdc %s" % runs["slow"].get("sdc", "?"))
    print("endpoints %d: %d scan flops, %d clock gates, %d tiles" % ((total,) + counts))
    print("%-6s %-6s %9s %10s  %s" % ("corner", "check", "timed", "worst ps", "worst endpoint"))
    misses = []
    figures = [("scan_enable_endpoints", "%d" % total)]
    for corner, check in CORNERS:
        found = runs[corner]
        worst = found["worst"]
        print("%-6s %-6s %9d %10s  %s" % (corner, check, found["timed"], "%.1f" % worst[0] if worst else "none",
                                          worst[1] if worst else ""))
        figures.append(("scan_enable_timed_%s" % corner, "%d" % found["timed"]))
        if worst:
            figures.append(("scan_enable_%s_wns_ps_%s" % (check, corner), "%.1f" % worst[0]))
        if found["others"]:
            print("NOTE %s: %d more endpoints from scan_en, included in the worst slack" % (corner, found["others"]))
        untimed = found["untimed"]
        if found["timed"] + sum(count for count, _ in untimed.values()) != total:
            fail(name, "timed and untimed endpoints do not add up to %d at %s" % (total, corner))
        for reason, (count, examples) in sorted(untimed.items()):
            print("UNTIMED %s %s %d: %s" % (corner, reason, count, examples))
        if untimed:
            misses.append("%d of %d endpoints without a timed %s path at %s (%s)" % (
                total - found["timed"], total, check, corner,
                ", ".join("%d %s" % (count, REASONS[reason]) for reason, (count, _) in sorted(untimed.items()))))
        if worst and worst[0] < 0:
            misses.append("%s slack %.1f ps at %s, at %s" % (check, worst[0], corner, worst[1]))
    for figure, value in figures:
        print("FIGURE %s %s" % (figure, value))
    if misses:
        print("FAIL %s: %s" % (name, "; ".join(misses)))
        sys.exit(1)
    print("PASS %s: %d endpoints timed from scan_en, setup %.1f ps at slow, hold %.1f ps at fast" % (
        name, total, runs["slow"]["worst"][0], runs["fast"]["worst"][0]))


if __name__ == "__main__":
    main()
