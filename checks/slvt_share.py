#!/usr/bin/env python3
import os
import re
import sys
from collections import Counter

limit = float(os.environ.get("SLVT_LIMIT_PCT", "28"))
netlists = sys.argv[1:]
if not netlists:
    sys.exit("usage: slvt_share.py NETLIST [NETLIST ...]\nFAIL slvt_share")

# READ NETLISTS
# Instances per module: kit cells by threshold, and instances of other modules of these netlists.
instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "endmodule"}
physical = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
modules = {}
for path in netlists:
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"slvt_share: {error}")
        print("FAIL slvt_share")
        sys.exit(1)
    current = None
    for line in lines:
        start = re.match(r"^\s*module\s+(\w+)", line)
        if start:
            current = modules.setdefault(start.group(1), {"cells": Counter(), "children": Counter()})
            continue
        if line.strip().startswith("endmodule"):
            current = None
            continue
        match = instance.match(line)
        if current is None or not match or match.group(1) in keywords:
            continue
        cell = match.group(1)
        flavour = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        if flavour:
            if not physical.match(cell):
                current["cells"][flavour.group(1)] += 1
        else:
            current["children"][cell] += 1

if not modules:
    print("slvt_share: no module found")
    print("FAIL slvt_share")
    sys.exit(1)


# Cells of a module and of every module of these netlists below it; instances of other blocks
# (macros) are no standard cells and are not counted.
def census(name):
    total = Counter(modules[name]["cells"])
    for child, count in modules[name]["children"].items():
        if child in modules:
            for flavour, cells in census(child).items():
                total[flavour] += count * cells
    return total


# FIGURES
instantiated = {child for entry in modules.values() for child in entry["children"]}
levels = [name for name in modules if modules[name]["cells"]]
failed = False
for level in levels:
    own = modules[level]["cells"]
    cells = sum(own.values())
    share = 100.0 * own["SL"] / cells
    print(f"FIGURE slvt_cells_{level} {own['SL']}")
    print(f"FIGURE standard_cells_{level} {cells}")
    print(f"FIGURE slvt_share_pct_{level} {share:.2f}")
    if share > limit:
        print(f"slvt_share: {level} has {share:.2f}% SLVT cells, over {limit}%")
        failed = True

tops = [name for name in modules if name not in instantiated]
if len(netlists) > 1:
    if len(tops) != 1:
        print(f"slvt_share: expected one top module, found {' '.join(tops) or 'none'}")
        failed = True
    else:
        total = census(tops[0])
        cells = sum(total.values())
        share = 100.0 * total["SL"] / cells
        print(f"FIGURE slvt_cells_chip {total['SL']}")
        print(f"FIGURE standard_cells_chip {cells}")
        print(f"FIGURE slvt_share_pct_chip {share:.2f}")
        if share > limit:
            print(f"slvt_share: the chip has {share:.2f}% SLVT cells, over {limit}%")
            failed = True

print("FAIL slvt_share" if failed else "PASS slvt_share")
sys.exit(1 if failed else 0)
