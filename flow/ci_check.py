"""Fails a level's routed layout in CI on what signoff/pending does not list."""

import fnmatch
import os
import re
import sys
import tomllib


def pending_keys(path):
    keys = []
    if os.path.exists(path):
        for line in open(path):
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(keys, level, check):
    """True if a pending row covers the check, or any item of it, on this level."""
    for key in keys:
        parts = key.split(":")
        if len(parts) >= 2 and fnmatch.fnmatch(level, parts[0]) and parts[1] == check:
            return True
    return False


def unread_inputs(level):
    """Input ports that the level's sign-off configuration allows to go unread."""
    path = "signoff/%s.toml" % level
    if not os.path.exists(path):
        return set()
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    names = set()
    for allowance in config.get("allow", []):
        if allowance.get("what") == "unread_input":
            names.update(allowance.get("names", []))
    return names


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ci_check.py LEVEL FINAL_STAGE_DIR")
    level, folder = sys.argv[1:]
    keys = pending_keys("signoff/pending")

    summary = {}
    for line in open(os.path.join(folder, "final_summary.txt")):
        name, value = line.split()
        summary[name] = float(value)
    violations = sum(1 for line in open(os.path.join(folder, "final_drc.rpt")) if line.startswith("violation type"))
    # Unread inputs that the sign-off configuration allows have no path, so the timer lists them as
    # unconstrained endpoints; the count and its heading then stand only for the others
    allowed = unread_inputs(level)
    unconstrained = [line.strip() for line in open(os.path.join(folder, "final_check_setup.txt"))
                     if line.strip() and line.strip() not in allowed]
    if all(line.startswith("Warning: There are") for line in unconstrained):
        unconstrained = []
    unmatched = [line.strip() for line in open(os.path.join(folder, "final.log"))
                 if re.match(r"\[WARNING STA-\d+\] .*(not found|does nothing)", line)]

    # figure, value, failed, check in signoff/pending
    results = [
        ("router DRC violations", violations, violations > 0, "routing"),
        ("wiring faults (opens, unrouted)", summary["wiring_faults"], summary["wiring_faults"] > 0, "routing"),
        ("antenna violations", summary["antenna_violations"], summary["antenna_violations"] > 0, "antenna"),
        ("setup worst slack, ps", summary["setup_worst_ps"], summary["setup_worst_ps"] < 0, "slack"),
        ("hold worst slack, ps", summary["hold_worst_ps"], summary["hold_worst_ps"] < 0, "slack"),
        ("clock slew at TT, ps", summary["clock_slew_typical_ps"],
         summary["clock_slew_typical_ps"] > summary["clock_slew_limit_ps"], "clocks"),
        ("check_setup lines", len(unconstrained), len(unconstrained) > 0, "constrained"),
        ("constraints matching nothing", len(unmatched), len(unmatched) > 0, "sdc"),
    ]
    failures = 0
    for figure, value, failed, check in results:
        if not failed:
            state = "ok"
        elif listed(keys, level, check):
            state = "pending"
        else:
            state = "FAIL"
            failures += 1
        print("%-8s %-34s %g" % (state, figure, value))
    for line in (unconstrained + unmatched)[:10]:
        print("         " + line)
    if failures:
        sys.exit("ci_check: %s has %d unlisted misses" % (level, failures))


if __name__ == "__main__":
    main()
