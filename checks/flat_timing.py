"""Verdict of the flat timing run: setup and hold at both corners, clk insertion and skew over both levels."""

import argparse
import os
import re
import sys

INSERTION_PS = 650.0
SKEW_PS = 120.0


def fail(reason):
    print("FAIL flat_timing: %s" % reason)
    sys.exit(1)


def read(folder, name):
    path = os.path.join(folder, name)
    try:
        return open(path).read()
    except OSError as error:
        fail("missing report: %s" % error)


def worst_slack(text, name):
    """Worst slack over the path groups of a slack_only report."""
    slacks = []
    for line in text.splitlines():
        match = re.match(r"^(\S.*?)\s+(-?[\d.]+)\s*$", line)
        if match and match.group(1) != "Group":
            slacks.append(float(match.group(2)))
        elif line.strip() and not line.startswith(("Group", "---")):
            fail("unread line in %s: %s" % (name, line.strip()))
    if not slacks:
        fail("no slack in %s" % name)
    return min(slacks)


def latency(text, name):
    """Minimum and maximum network latency and skew of the rise-to-rise section."""
    section = text.split("fall -> fall")[0]
    total = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$", section, re.M)
    skew = re.search(r"^\s*(-?[\d.]+)\s+skew\s*$", section, re.M)
    if not (total and skew and "rise -> rise" in section):
        fail("no latency and skew in %s" % name)
    return float(total.group(1)), float(total.group(2)), float(skew.group(1))


def registers(text, name):
    """Earliest early and latest late clock arrival at the registers, and the memories' line as written."""
    found = {}
    for line in text.splitlines():
        match = re.match(r"^(registers|memories) (\d+)(?: early (-?[\d.]+) (\S+) late (-?[\d.]+) (\S+))?$", line)
        if not match:
            fail("unread line in %s: %s" % (name, line.strip()))
        found[match.group(1)] = match
    if "registers" not in found or not found["registers"].group(3):
        fail("no register latency in %s" % name)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", help="the folder that flat_timing.tcl wrote")
    parser.add_argument("--estimate", action="store_true", help="the parasitics are placement estimates")
    arguments = parser.parse_args()
    folder = arguments.reports

    header = {}
    for corner in ("slow", "fast"):
        header = dict(line.split(" ", 1) for line in read(folder, "run_%s.txt" % corner).splitlines() if " " in line)
        if header.get("tiles") != "16":
            fail("the run linked %s tile copies at %s" % (header.get("tiles"), corner))
        unannotated = header.get("unannotated", "").split()
        if not unannotated or not unannotated[0].isdigit():
            fail("no count of drivers without parasitics at %s" % corner)
        if int(unannotated[0]) > 0:
            fail("%s loaded drivers without parasitics at %s, such as %s" % (
                unannotated[0], corner, " ".join(unannotated[1:])))
    run = header.get("run", "?")
    label = " (placement estimate)" if arguments.estimate else ""
    print("run %s%s" % (run, label))
    print("top %s" % header.get("top"))
    print("tile %s" % header.get("tile"))

    misses = []
    print("%-6s %10s %10s %12s %12s %10s" % ("corner", "setup ps", "hold ps", "latency min", "latency max", "skew ps"))
    figures = []
    notes = []
    for corner in ("slow", "fast"):
        setup = worst_slack(read(folder, "setup_%s.txt" % corner), "setup_%s.txt" % corner)
        hold = worst_slack(read(folder, "hold_%s.txt" % corner), "hold_%s.txt" % corner)
        # every clock pin, memories included, as the latency report gives it; the targets bound the registers
        latency(read(folder, "latency_%s.txt" % corner), "latency_%s.txt" % corner)
        found = registers(read(folder, "registers_%s.txt" % corner), "registers_%s.txt" % corner)
        early, late = float(found["registers"].group(3)), float(found["registers"].group(5))
        skew = late - early
        print("%-6s %10.1f %10.1f %12.1f %12.1f %10.1f" % (corner, setup, hold, early, late, skew))
        together_setup = worst_slack(read(folder, "setup_together_%s.txt" % corner), "setup_together_%s.txt" % corner)
        together_hold = worst_slack(read(folder, "hold_together_%s.txt" % corner), "hold_together_%s.txt" % corner)
        notes.append("%s: with a gate's inputs that carry one signal switching together, setup %.1f ps and hold "
                     "%.1f ps, not judged" % (corner, together_setup, together_hold))
        memories = found.get("memories")
        if memories and memories.group(3):
            notes.append("%s: %s memory clock pins, %s to %s ps, not judged" % (
                corner, memories.group(2), memories.group(3), memories.group(5)))
        figures += [("flat_setup_wns_ps_" + corner, setup), ("flat_hold_wns_ps_" + corner, hold),
                    ("clk_insertion_ps_" + corner, late), ("clk_skew_ps_" + corner, skew)]
        if setup < 0:
            misses.append("setup %.1f ps at %s" % (setup, corner))
        if hold < 0:
            misses.append("hold %.1f ps at %s" % (hold, corner))
        if late > INSERTION_PS:
            misses.append("insertion %.1f ps at %s" % (late, corner))
        if skew > SKEW_PS:
            misses.append("skew %.1f ps at %s" % (skew, corner))
    for note in notes:
        print("NOTE %s" % note)
    for name, value in figures:
        print("FIGURE %s %.1f" % (name, value))
    if misses:
        print("FAIL flat_timing%s: %s" % (label, "; ".join(misses)))
        sys.exit(1)
    print("PASS flat_timing%s: slack met at both corners, insertion at most %.0f ps, skew at most %.0f ps" % (
        label, INSERTION_PS, SKEW_PS))


if __name__ == "__main__":
    main()
