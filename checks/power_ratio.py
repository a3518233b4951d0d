"""Idle power against full-load power, from two sign-off runs of the top on the same layout."""

import argparse
import sys

import reports

TARGET = 0.15


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", default="build/signoff/bic_top/report.json")
    parser.add_argument("--idle", default="build/signoff/bic_top.idle/report.json")
    arguments = parser.parse_args()
    name = "idle_power_ratio"
    try:
        workload = reports.load(arguments.workload)
        idle = reports.load(arguments.idle)
        full_mw = reports.figure(workload, arguments.workload, "power_mw", "power")
        idle_mw = reports.figure(idle, arguments.idle, "power_mw", "power")
    except reports.ReportError as error:
        print("FAIL %s: %s" % (name, error))
        sys.exit(1)

    # Both runs must judge one layout, or the ratio means nothing
    first, second = reports.layout_inputs(workload), reports.layout_inputs(idle)
    differ = sorted(path for path in set(first) & set(second) if first[path] != second[path])
    if differ or not set(first) & set(second):
        print("FAIL %s: the runs read different layouts (%s)" % (name, " ".join(differ) or "no common layout file"))
        sys.exit(1)
    if full_mw <= 0:
        print("FAIL %s: full-load power %.3f mW is not positive" % (name, full_mw))
        sys.exit(1)

    ratio = idle_mw / full_mw
    print("full load %.3f mW (%s), idle %.3f mW (%s)" % (full_mw, arguments.workload, idle_mw, arguments.idle))
    print("FIGURE idle_power_pct %.2f" % (100 * ratio))
    verdict = "PASS" if ratio <= TARGET else "FAIL"
    print("%s %s: idle is %.2f%% of full load, target at most %.0f%%" % (verdict, name, 100 * ratio, 100 * TARGET))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
