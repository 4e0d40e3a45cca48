#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

BEGIN = ".. BEGIN generated: slice budgets"
END = ".. END generated: slice budgets"
CORNER_NAMES = {"slow": "SS", "fast": "FF"}


def fail(text):
    print(f"slice_budget_table: {text}")
    print("FAIL slice_budget_table")
    sys.exit(1)


# PORT BUDGETS
# The constraints as the timer wrote them back, one port a line, in ps.
DELAY = re.compile(r"^set_(input|output)_delay\s+(-?[0-9.]+)\s+(.*)\[get_ports \{([^}]*)\}\]\s*$")


def read_budgets(path):
    budgets = defaultdict(dict)
    count = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not re.match(r"^set_(input|output)_delay\b", line):
                continue
            match = DELAY.match(line.strip())
            if not match:
                fail(f"{path}:{number}: unread delay: {line.strip()}")
            direction, value, options, ports = match.groups()
            words = options.split()
            if "-rise" in words or "-fall" in words:
                fail(f"{path}:{number}: rise and fall delays apart are not read")
            sides = [side for side in ("min", "max") if f"-{side}" in words] or ["min", "max"]
            for port in ports.split():
                for side in sides:
                    key = (direction, side)
                    if key in budgets[port] and budgets[port][key] != float(value):
                        fail(f"{path}:{number}: {port} has two {direction} {side} delays")
                    budgets[port][key] = float(value)
                count += 1
    if not count:
        fail(f"{path}: no port delay")
    return budgets


def bus_list(ports):
    buses = defaultdict(list)
    for port in ports:
        match = re.fullmatch(r"(.+)\[(\d+)\]", port)
        if match:
            buses[match.group(1)].append(int(match.group(2)))
        else:
            buses[port] = []
    names = []
    for name in sorted(buses):
        bits = buses[name]
        if bits and len(bits) == max(bits) - min(bits) + 1:
            names.append(f"``{name}[{max(bits)}:{min(bits)}]``")
        elif bits:
            names.append(f"``{name}`` (bits {', '.join(str(bit) for bit in sorted(bits))})")
        else:
            names.append(f"``{name}``")
    return ", ".join(names)


def number(value):
    return f"{value:.2f}".rstrip("0").rstrip(".")


def span(values):
    low, high = min(values), max(values)
    return number(low) if low == high else f"{number(low)} to {number(high)}"


# SLICE CLOCK PINS
TAP = re.compile(r"^slice_tap (\S+) (\S+) (\S+) (-?[0-9.]+)$")


def read_taps(paths):
    taps = {}
    for path in paths:
        found = 0
        with open(path) as handle:
            for line in handle:
                if line.startswith("slice_tap "):
                    match = TAP.match(line.strip())
                    if not match:
                        fail(f"{path}: unread line: {line.strip()}")
                    slice_name, mode, corner, arrival = match.groups()
                    taps[(slice_name, mode, corner)] = float(arrival)
                    found += 1
        if found != 4:
            fail(f"{path}: {found} slice clock pins, not 4")
    return taps


def spec_budget(path):
    with open(path) as handle:
        text = handle.read()
    found = re.findall(r"^\*\s+(\d+) to (\d+) ps from the die pin to every slice clock port \((\d+) to (\d+) ps at\s+"
                       r"FF\), the four taps within (\d+) ps", text, re.M)
    if len(found) != 1:
        fail(f"{path}: the slice clock port budget is not stated exactly once")
    slow_low, slow_high, fast_low, fast_high, spread = (float(value) for value in found[0])
    return {"slow": (slow_low, slow_high), "fast": (fast_low, fast_high)}, spread


# RST
def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--budgets", action="append", required=True, help="MODE=SDC written back by the timer")
    parser.add_argument("--taps", action="append", required=True, help="log of one tap session")
    parser.add_argument("--spec", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--commit", required=True)
    arguments = parser.parse_args()

    modes = []
    budgets = {}
    for entry in arguments.budgets:
        mode, _, path = entry.partition("=")
        if not path:
            fail(f"--budgets {entry}: expected MODE=FILE")
        modes.append(mode)
        budgets[mode] = read_budgets(path)
    ports = sorted(budgets[modes[0]])
    for mode in modes[1:]:
        if sorted(budgets[mode]) != ports:
            fail(f"the modes {modes[0]} and {mode} constrain different ports")

    groups = defaultdict(list)
    for port in ports:
        directions = {direction for direction, _ in budgets[modes[0]][port]}
        if len(directions) != 1:
            fail(f"{port} has both input and output delays")
        groups[(port.split("_")[0], directions.pop())].append(port)

    header = ["Ports", "Direction"] + [f"``{mode}`` {side}" for mode in modes for side in ("max", "min")]
    rows = []
    for (group, direction), members in sorted(groups.items()):
        row = [bus_list(members), direction]
        for mode in modes:
            for side in ("max", "min"):
                values = []
                for port in members:
                    if (direction, side) not in budgets[mode][port]:
                        fail(f"{port} has no {direction} {side} delay in {mode}")
                    values.append(budgets[mode][port][(direction, side)])
                row.append(span(values))
        rows.append(row)

    taps = read_taps(arguments.taps)
    windows, spread_limit = spec_budget(arguments.spec)
    slices = sorted({key[0] for key in taps})
    corners = sorted({key[2] for key in taps}, key=lambda corner: list(CORNER_NAMES).index(corner))
    tap_modes = sorted({key[1] for key in taps}, key=modes.index)
    for corner in corners:
        if corner not in windows:
            fail(f"the budget gives no window at {CORNER_NAMES[corner]}")
    columns = [(mode, corner) for mode in tap_modes for corner in corners]
    window_text = ", ".join(f"{number(windows[corner][0])} to {number(windows[corner][1])} ps at {CORNER_NAMES[corner]}"
                            for corner in corners)
    tap_header = ["Slice"] + [f"``{mode}`` {CORNER_NAMES[corner]}" for mode, corner in columns] + ["Against the window"]
    tap_rows = []
    worst = {}
    met = 0
    for slice_name in slices:
        row = [f"``{slice_name}``"]
        misses = []
        for key in columns:
            if (slice_name, *key) not in taps:
                fail(f"no arrival at {slice_name} in {key[0]} at {key[1]}")
            arrival = taps[(slice_name, *key)]
            row.append(f"{arrival:.1f}")
            low, high = windows[key[1]]
            if arrival > high:
                misses.append(f"{arrival - high:.1f} ps late in ``{key[0]}`` at {CORNER_NAMES[key[1]]}")
            elif arrival < low:
                misses.append(f"{low - arrival:.1f} ps early in ``{key[0]}`` at {CORNER_NAMES[key[1]]}")
        worst[slice_name] = max(taps[(slice_name, mode, "slow")] for mode in tap_modes)
        row.append("met" if not misses else ", ".join(misses))
        met += not misses
        tap_rows.append(row)
    spread = max(worst.values()) - min(worst.values())

    if met == len(slices):
        verdict = f"Every tap lies within the budget of {window_text}"
    else:
        verdict = f"{met} of the {len(slices)} taps lie within the budget of {window_text}"
    text = [
        BEGIN,
        "",
        "The two tables below are generated by ``scripts/slice_budget_table.py``",
        "(``make integration-table``) from the routed top and the slice's own views,",
        f"layout of commit ``{arguments.commit}``. They are rewritten whole on every run,",
        "so changes belong in the script.",
        "",
        "The slice's sign-off holds each port to these delays (ps), counted from the",
        "clock at the slice register nearest the mean clock arrival. They are the",
        "budgets that the slice's timing views were built to.",
        "",
    ]
    text += list_table(header, rows, [40, 12] + [12] * (2 * len(modes)))
    text += [
        "",
        "The arrival (ps) of the rising clock edge at the four slice clock pins of the",
        "routed top is the late arrival with extracted wires and with the SDC's derates",
        "and port driver. Each mode and corner is timed in a session of its own, with",
        "the slice's view of that corner.",
        "",
    ]
    text += list_table(tap_header, tap_rows)
    text += [
        "",
        f"{verdict}.",
        f"At SS the taps lie within {spread:.1f} ps of each other, and {number(spread_limit)} ps are allowed.",
        "",
        END,
    ]

    with open(arguments.doc) as handle:
        document = handle.read()
    if document.count(BEGIN) != 1 or document.count(END) != 1 or document.index(BEGIN) > document.index(END):
        fail(f"{arguments.doc}: expected one '{BEGIN}' line and one '{END}' line after it")
    start = document.index(BEGIN)
    stop = document.index(END) + len(END)
    document = document[:start] + "\n".join(text) + document[stop:]
    with open(arguments.doc, "w") as handle:
        handle.write(document)
    print(f"slice_budget_table: {len(rows)} port groups, {len(slices)} taps, written into {arguments.doc}")


if __name__ == "__main__":
    main()
