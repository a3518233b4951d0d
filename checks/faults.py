"""Broken copies of the checks' inputs, to see each check fail once."""

import re
import sys


def scan_enable_off(source, target):
    """The first scan flop of the netlist gets its scan enable tied low, so its chain shifts functional data."""
    text = open(source).read()
    match = re.search(r"(SDFHx\w+\s+\S+\s*\([^;]*?\.SE\()([^)]*)\)", text)
    if not match:
        sys.exit("faults: no scan flop with SE in %s" % source)
    open(target, "w").write(text[:match.start(2)] + "1'b0" + text[match.end(2):])
    print("faults: %s SE tied low" % match.group(1).split()[1])


def reset_dropped(source, target):
    """out_valid keeps no reset value, so it stays unknown after reset."""
    text = open(source).read()
    line = "      out_valid <= 1'b0;\n"
    start = text.find("if (!rst_n) begin")
    position = text.find(line, start)
    if start < 0 or position < 0:
        sys.exit("faults: no reset of out_valid in %s" % source)
    open(target, "w").write(text[:position] + text[position + len(line):])
    print("faults: out_valid reset dropped")


def gates_bypassed(source, target):
    """Every clock gate becomes a cell that the trace does not know, so no flop counts as gated."""
    text, count = re.subn(r"^(\s*)ICG(x\w+_ASAP7_75t_\w+)\s", r"\1BYPASS\2 ", open(source).read(), flags=re.M)
    if count == 0:
        sys.exit("faults: no clock gate in %s" % source)
    open(target, "w").write(text)
    print("faults: %d clock gates bypassed" % count)


def all_slvt(source, target):
    """Every RVT cell becomes its SLVT twin."""
    text, count = re.subn(r"^(\s*\w+_ASAP7_75t_)R\s", r"\1SL ", open(source).read(), flags=re.M)
    if count == 0:
        sys.exit("faults: no RVT cell in %s" % source)
    open(target, "w").write(text)
    print("faults: %d RVT cells made SLVT" % count)


if __name__ == "__main__":
    kinds = {"scan_enable_off": scan_enable_off, "reset_dropped": reset_dropped, "gates_bypassed": gates_bypassed,
             "all_slvt": all_slvt}
    if len(sys.argv) != 4 or sys.argv[1] not in kinds:
        sys.exit("usage: faults.py %s SOURCE TARGET" % "|".join(kinds))
    kinds[sys.argv[1]](sys.argv[2], sys.argv[3])
