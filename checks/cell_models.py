"""Writes simulation models of every threshold flavour from the kit's RVT models, outside the repository."""

import glob
import os
import re
import sys

FLAVOURS = ("L", "SL")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: cell_models.py KIT_VERILOG_DIR OUTPUT")
    source, output = sys.argv[1:]
    files = sorted(glob.glob(os.path.join(source, "asap7sc7p5t_*_RVT_*.v")))
    if not files:
        sys.exit("cell_models: no RVT cell models in %s" % source)
    modules = 0
    parts = []
    for path in files:
        text = open(path).read()
        parts.append(text)
        blocks = re.findall(r"^module\s+\w+_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S)
        for flavour in FLAVOURS:
            for block in blocks:
                parts.append(re.sub(r"^(module\s+\w+_ASAP7_75t_)R\b", r"\g<1>" + flavour, block, count=1, flags=re.M))
        modules += len(blocks)
    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output, "w") as handle:
        handle.write("\n".join(parts) + "\n")
    print("cell_models: %d cells in %d flavours from %d files" % (modules, 1 + len(FLAVOURS), len(files)))


if __name__ == "__main__":
    main()
