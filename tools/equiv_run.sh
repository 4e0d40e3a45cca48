#!/bin/bash
set -u
level=$1
netlist=$2
work=$3
libraries=$4
sources=$5
boxes=${6:-}
budget=${EQUIV_BUDGET_S:-900}
label=${EQUIV_LABEL:-$level}
threads=${EQUIV_THREADS:-4}

if [ ! -f "$netlist" ]; then
  echo "equiv: no netlist $netlist"
  echo "FAIL equiv"
  exit 1
fi

# eqcheck refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# real folder with its inputs one folder below.
mkdir -p "$work/in"
work=$(realpath "$work")
rm -rf "$work/in/"* "$work/report.json" "$work/eqcheck.log"

# REFERENCE
# The scan outputs are tied low in the RTL and stitched in the layout, so both sides lose them.
library_flags=$(for library in $libraries; do printf -- '--lib %s ' "$library"; done)
box_flags=$(for box in $boxes; do printf -- '--blackbox %s ' "$box"; done)
source_words=$(for source in $sources; do
  case $source in *.f) printf -- '-f %s ' "$source" ;; *) printf -- '%s ' "$source" ;; esac
done)
gatesyn ref --top "$level" $library_flags $box_flags --remove-port scan_out --findings "$work/in/findings.txt" \
  -o "$work/in/ref.v" $source_words > "$work/ref.log" 2>&1 || {
  tail -n 20 "$work/ref.log"
  echo "FAIL equiv"
  exit 1
}
golden_inputs="['in/ref.v', 'in/ref.v.boxes']"

# A layout netlist is proved against the synthesized netlist that the layout started from, which
# is proved against the RTL in a job of its own. The RTL against the layout netlist found no
# relation between the registers in 20 minutes; gate against gate takes seconds. The reference is
# still written, for the ports of its black boxes.
golden=${EQUIV_GOLDEN_NETLIST:-}
if [ -n "$golden" ]; then
  python3 checks/remove_port.py "$golden" "$work/in/golden.v" "$level" scan_out || { echo "FAIL equiv"; exit 1; }
  golden_inputs="['in/golden.v', 'in/ref.v.boxes']"
fi

# NETLIST
# Tap, fill and decap cells have no Liberty view and no logic.
python3 checks/remove_port.py "$netlist" "$work/in/net_ports.v" "$level" scan_out || { echo "FAIL equiv"; exit 1; }
grep -v -E '^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;' "$work/in/net_ports.v" > "$work/in/net.v"
rm -f "$work/in/net_ports.v"

# JOB
# Where the reference holds x (reads past the end of an array of 10 or 12 entries), the netlist may
# take any value there.
golden_x=free
coarse_cells=true
if [ -n "$golden" ]; then
  coarse_cells=false
fi
if [ -z "$golden" ] && grep -q -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
  golden_x=dont_care
fi
liberty_list=$(for library in $libraries; do printf "'%s', " "$library"; done)

# HINTS
# The stages that synthesis writes with -stages guide the search; nothing in them is believed.
hints=""
if [ -z "$golden" ] && [ -n "${EQUIV_HINTS:-}" ] && [ -d "$EQUIV_HINTS" ]; then
  cp -r "$EQUIV_HINTS" "$work/in/stages"
  hints="hints: ['in/stages']"
fi
cat > "$work/job.yaml" <<EOF
input_paths:
  - $golden_inputs
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${liberty_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: $coarse_cells
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 8
constants: {scan_en: 0}
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
$hints
EOF

# PROOF
# Only exit 0 is a pass: 2 is no answer, which a real fault can end in too.
start=$(date +%s)
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1)
status=$?
echo "FIGURE equiv_seconds_$label $(( $(date +%s) - start ))"
echo "FIGURE equiv_exit_$label $status"
grep -E 'Verdict|diagnosis' "$work/run.log" | cut -c1-400
if [ $status -ne 0 ]; then
  echo "FAIL equiv"
  exit 1
fi
echo "PASS equiv"
