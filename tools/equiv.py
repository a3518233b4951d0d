"""Equivalence of a level's last netlist with its RTL, by gatesyn's reference and eqcheck.

Arguments: LEVEL NETLIST STAGES OUT, then the RTL. Environment: SLOW_LIBS, MACRO_LIBS, EQUIV_CLOCKS and
EQUIV_BOXES. eqcheck refuses paths through a link and inputs in its own folder, so it runs in the real
folder of OUT with its inputs one folder below.
"""

import os
import re
import shutil
import subprocess
import sys


def without_scan_outputs(source, target):
    """A copy of the netlist in which the scan outputs are plain wires, as the reference lacks them."""
    text = open(source).read()
    head, body = text.split(";", 1)
    head = re.sub(r",?\s*\\?scan_out(\[\d+\])?\s*(?=[,)])", "", head)
    body = re.sub(r"\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", body, count=1)
    open(target, "w").write(head + ";" + body)


def main():
    level, netlist, stages, out = sys.argv[1:5]
    sources = [os.path.abspath(path) for path in sys.argv[5:]]
    libraries = [os.path.abspath(path) for path in
                 os.environ["SLOW_LIBS"].split() + os.environ.get("MACRO_LIBS", "").split()]
    clocks = os.environ["EQUIV_CLOCKS"].split()
    boxes = os.environ.get("EQUIV_BOXES", "").split()

    out = os.path.realpath(out)
    shutil.rmtree(out, ignore_errors=True)
    for folder in ("ref", "net"):
        os.makedirs(os.path.join(out, folder))
    shutil.copytree(os.path.realpath(stages), os.path.join(out, "stages"))
    without_scan_outputs(netlist, os.path.join(out, "net", "net.v"))

    command = ["gatesyn", "ref", "--top", level, "-o", os.path.join(out, "ref", "ref.v"),
               "--findings", os.path.join(out, "ref", "findings.txt")]
    for library in libraries:
        command += ["--lib", library]
    for box in boxes:
        command += ["--blackbox", box]
    if re.search(r"\boutput\b[^;]*\bscan_out\b", open(netlist).read()):
        command += ["--remove-port", "scan_out"]
    subprocess.run(command + sources, check=True)

    job = [
        "input_paths:",
        "  - ['ref/ref.v', 'ref/ref.v.boxes']",
        "  - ['net/net.v', 'ref/ref.v.boxes']",
        "verilog_design1_top: '%s'" % level,
        "verilog_design2_top: '%s'" % level,
        "liberty_files: [%s]" % ", ".join("'%s'" % library for library in libraries),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [%s]" % ", ".join("'%s'" % clock for clock in clocks),
        "constants: {scan_en: 0}",
        "hints: ['stages']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "budget_wall_s: 900",
        "threads: %s" % os.environ.get("THREADS", "8"),
    ]
    # With several clocks the pulse guards cannot be kept; glitches and crossings are then left to sign-off
    if len(clocks) > 1:
        job.append("control_rule: off")
    open(os.path.join(out, "job.yaml"), "w").write("\n".join(job) + "\n")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=out)
    print("eqcheck %s: exit %d" % (level, result.returncode))
    sys.exit(result.returncode)


if __name__ == "__main__":
    main()
