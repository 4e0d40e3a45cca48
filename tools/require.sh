#!/usr/bin/env bash
# The commands the build needs, the team's own tools among them.
missing=
for command in signoff gatesyn laypnr poppy eqcheck openroad verilator yosys python3 make; do
  command -v "$command" >/dev/null || missing="$missing $command"
done
if [ -n "$missing" ]; then
  echo "missing tools:$missing"
  exit 1
fi
