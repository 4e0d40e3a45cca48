#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: cut_chain.py NETLIST OUTPUT")
netlist, output = sys.argv[1:]

# The scan input of the flop in the middle of the file is tied low, which cuts one chain there.
text = open(netlist).read()
inputs = list(re.finditer(r"\.SI\(([^()]*)\)", text))
if not inputs:
    sys.exit(f"cut_chain: no scan input in {netlist}")
cut = inputs[len(inputs) // 2]
instance = text[text.rfind(";", 0, cut.start()) + 1:cut.start()].split("(")[0].split()[-1]
with open(output, "w") as out:
    out.write(text[:cut.start()] + ".SI(1'b0)" + text[cut.end():])
print(f"cut_chain: scan input of {instance} (net {cut.group(1).strip()}) tied low in {output}")
