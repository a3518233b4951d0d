"""Figures of the sign-off command's report.json."""

import json

LAYOUT_SUFFIXES = (".def", ".odb", ".gds", ".v", ".spef")


class ReportError(Exception):
    pass


def load(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except OSError as error:
        raise ReportError("cannot read %s: %s" % (path, error))
    except ValueError as error:
        raise ReportError("%s is not JSON: %s" % (path, error))
    if not isinstance(report, dict) or "figures" not in report:
        raise ReportError("%s has no figures" % path)
    return report


def figure(report, path, name, check):
    """A figure from the run's figures or its check's, which must itself have run."""
    checks = report.get("checks") or {}
    entry = checks.get(check)
    if entry is None:
        listed = check in (report.get("not_run") or [])
        raise ReportError("%s: the %s check did not run%s" % (path, check, " (the run left it out)" if listed else ""))
    value = (report.get("figures") or {}).get(name, (entry.get("figures") or {}).get(name))
    if value is None:
        raise ReportError("%s: no figure %s (%s check: %s)" % (path, name, check, entry.get("status")))
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise ReportError("%s: figure %s is %r, not a number" % (path, name, value))
    return float(value)


def layout_inputs(report):
    return {path: digest for path, digest in (report.get("inputs") or {}).items() if path.endswith(LAYOUT_SUFFIXES)}
