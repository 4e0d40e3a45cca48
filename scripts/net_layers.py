"""Routed wire length of each net whose name matches a pattern, by layer, from a DEF."""
import re
import sys
from collections import defaultdict


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: net_layers.py DEF PATTERN")
    path, pattern = sys.argv[1], re.compile(sys.argv[2])
    units = None
    lengths = defaultdict(lambda: defaultdict(float))
    inside = False
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                text = line.strip()
                if text.startswith("- "):
                    name = text.split()[1]
                    net = name if pattern.match(name) else None
                    continue
                if net is None:
                    continue
                match = re.search(r"(?:ROUTED|NEW)\s+(\S+)(.*)", text)
                if not match:
                    continue
                layer, rest = match.groups()
                previous = None
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest):
                    if previous is None:
                        previous = (int(x), int(y))
                        continue
                    point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                    lengths[net][layer] += abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    previous = point
    if units is None:
        sys.exit(f"net_layers: {path} has no UNITS line")
    if not lengths:
        sys.exit(f"net_layers: no routed net matches {pattern.pattern} in {path}")
    for name in sorted(lengths):
        layers = lengths[name]
        total = sum(layers.values()) / units
        parts = " ".join(f"{layer}:{value / units:.1f}" for layer, value in sorted(layers.items()) if value)
        print(f"{name} {total:.1f} {parts}")


if __name__ == "__main__":
    main()
