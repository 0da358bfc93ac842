#!/bin/bash
# Proves a netlist of the flow equal to the RTL.
# Usage: tools/equivalence.sh TOP NETLIST WORK_FOLDER
# Environment: EQUIV_RTL, EQUIV_LIBS, EQUIV_CLOCKS, EQUIV_HINTS, EQUIV_CONSTANTS
# (name=value words), EQUIV_REMOVE (output ports that scan adds), EQUIV_THREADS,
# EQUIV_WALL_S.
set -euo pipefail

top=$1
netlist=$2
# eqcheck refuses paths through a symbolic link and inputs in its own folder
work=$(realpath -m "$3")
rm -rf "$work"
mkdir -p "$work/in"

lib_args=()
for lib in $EQUIV_LIBS; do
  lib_args+=(--lib "$lib")
done
remove_args=()
for port in $EQUIV_REMOVE; do
  remove_args+=(--remove-port "$port")
done

gatesyn ref --top "$top" "${lib_args[@]}" "${remove_args[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $EQUIV_RTL

# The scan outputs come off a copy of the netlist too. They stay as wires,
# because cells inside may still read them.
python3 - "$netlist" "$work/in/net.v" $EQUIV_REMOVE <<'EOF'
import re
import sys

source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
header = re.search(r'module\s+\S+\s*\((.*?)\);', text, re.S)
names = [name.strip() for name in header.group(1).split(',')]
names = [name for name in names if name not in ports]
text = text[:header.start(1)] + ',\n    '.join(names) + text[header.end(1):]
for port in ports:
    pattern = r'^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;'
    text, count = re.subn(pattern, r'\1wire\g<2>' + port + ';', text, flags=re.M)
    if count != 1:
        sys.exit('no output port ' + port + ' in ' + source)
open(target, 'w').write(text)
EOF

if [ -n "${EQUIV_HINTS:-}" ] && [ -d "$EQUIV_HINTS" ]; then
  cp -r "$EQUIV_HINTS" "$work/in/stages"
fi

clocks=$(echo $EQUIV_CLOCKS | sed 's/ /, /g')
constants=""
for pair in ${EQUIV_CONSTANTS:-}; do
  constants="${constants:+$constants, }${pair%%=*}: ${pair#*=}"
done
# eqcheck reads the Liberty from its work folder, and the updated kit lies
# under the build folder behind links, so each file goes by its real path
libs=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$(realpath "$lib")"; done | sed 's/, $//')

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$libs]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: [$clocks]"
  if [ $(echo $EQUIV_CLOCKS | wc -w) -gt 1 ]; then
    echo "control_rule: off"
  fi
  if [ -n "$constants" ]; then
    echo "constants: {$constants}"
  fi
  if [ -d "$work/in/stages" ]; then
    echo "hints: ['in/stages']"
  fi
  echo "threads: ${EQUIV_THREADS:-8}"
  echo "budget_wall_s: ${EQUIV_WALL_S:-900}"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
tail -5 eqcheck.out
if [ $status -ne 0 ]; then
  echo "equivalence: $top is not proved (exit $status)"
  exit 1
fi
echo "equivalence: $top proved"
