#!/usr/bin/env python3
import re
import sys

if len(sys.argv) < 5:
    sys.exit("usage: remove_port.py NETLIST OUTPUT MODULE PORT [PORT ...]")
netlist, output, module, *ports = sys.argv[1:]

try:
    text = open(netlist).read()
except OSError as error:
    sys.exit(f"remove_port: {error}")

# MODULE BODY
header = re.search(r"^module\s+" + re.escape(module) + r"\s*\((.*?)\);", text, re.M | re.S)
if not header:
    sys.exit(f"remove_port: no module {module} in {netlist}")
end = text.find("\nendmodule", header.end())
body = text[header.end():end]

# PORT LIST
names = [name.strip() for name in header.group(1).split(",")]
for port in ports:
    if port not in names:
        sys.exit(f"remove_port: {module} has no port {port}")
kept = [name for name in names if name not in ports]
new_header = f"module {module}({', '.join(kept)});"

# DECLARATIONS
# The port stays as an internal wire, so that whatever drives it still has a net to drive.
for port in ports:
    pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
    body, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
    if count != 1:
        sys.exit(f"remove_port: no single output declaration of {port} in {module}")

with open(output, "w") as out:
    out.write(text[:header.start()] + new_header + body + text[end:])
print(f"remove_port: {module} without {' '.join(ports)} written to {output}")
