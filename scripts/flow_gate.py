#!/usr/bin/env python3
import re
import sys
from pathlib import Path

# ARGUMENTS
# flow_gate.py PENDING LEVEL:STAGE:REPORT ...
# Setup is judged at every stage, hold from the clock tree on, router violations after routing.
# Negative slack passes where PENDING has a row LEVEL:slack (sign-off's key) or flow:LEVEL:STAGE.
pending_file = Path(sys.argv[1])
entries = sys.argv[2:]
if not entries:
    print("FAIL no report given")
    sys.exit(2)

pending = []
if pending_file.exists():
    for line in pending_file.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            pending.append(line.split()[0])


def listed(level, check, stage=None):
    for key in pending:
        parts = key.split(":")
        if len(parts) >= 2 and parts[0] in (level, "*") and parts[1] == check:
            return True
        # The project's own rows flow:LEVEL:STAGE cover negative slack at one stage of the flow
        # only, which sign-off does not judge (such as hold after the clock tree, before the routed
        # repair).
        if check == "slack" and stage and len(parts) == 3 and parts[0] == "flow" \
                and parts[1] == level and parts[2] == stage:
            return True
    return False


failed = False
for entry in entries:
    level, stage, report = entry.split(":", 2)
    path = Path(report)
    if not path.exists():
        print(f"FAIL {level} {stage}: no report {report}")
        failed = True
        continue
    text = path.read_text(errors="replace")
    figures = {}
    for kind in ("max", "min"):
        match = re.search(rf"^worst slack {kind} (-?[0-9.]+)", text, re.M)
        if match:
            figures[kind] = float(match.group(1))
    violations = re.search(r"^router violations (\d+)", text, re.M)
    if stage == "drc":
        count = len(re.findall(r"^violation type:", text, re.M))
        print(f"FIGURE {level}_router_violations {count}")
        if count > 0 and not listed(level, "routing"):
            print(f"FAIL {level}: {count} router violations, not listed in {pending_file}")
            failed = True
        elif count > 0:
            print(f"open {level}: {count} router violations are listed as pending")
        continue
    judged = [("setup", "max")]
    if stage in ("cts", "route", "final"):
        judged.append(("hold", "min"))
    for name, kind in judged:
        if kind not in figures:
            print(f"FAIL {level} {stage}: no 'worst slack {kind}' line in {report}")
            failed = True
            continue
        slack = figures[kind]
        print(f"FIGURE {level}_{stage}_{name}_slack_ps {slack}")
        if slack < 0 and not listed(level, "slack", stage):
            print(f"FAIL {level} {stage}: {name} slack {slack} ps, not listed in {pending_file}")
            failed = True
        elif slack < 0:
            print(f"open {level} {stage}: {name} slack {slack} ps is listed as pending")
    if stage in ("route", "final"):
        if not violations:
            print(f"FAIL {level} {stage}: no 'router violations' line in {report}")
            failed = True
        elif int(violations.group(1)) > 0 and not listed(level, "routing"):
            print(f"FAIL {level} {stage}: {violations.group(1)} router violations, not listed")
            failed = True

print("FAIL" if failed else "PASS")
sys.exit(1 if failed else 0)
