#!/usr/bin/env bash
# Four-state simulation of a netlist from X through reset and traffic
set -u -o pipefail

here=$(dirname "$0")
out=""
netlist=""
blocks=()
libraries=()
defines=()

while (($#)); do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --block) blocks+=("$2"); shift 2 ;;
    --cells) libraries+=(--library "$2"); shift 2 ;;
    --define) defines+=(--define "$2"); shift 2 ;;
    *) echo "xstate: unknown argument $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "xstate: FAIL: $*" >&2
  exit 1
}

[[ -n $out && -n $netlist ]] || fail "usage: $0 --out DIR --netlist FILE [--block FILE]... [--cells FILE]... [--define NAME]..."
[[ -n ${GATE_SIM:-} ]] || fail "GATE_SIM must hold the simulator command"
for file in "$netlist" "${blocks[@]}"; do
  [[ -f $file ]] || fail "missing file $file"
done
mkdir -p "$out"

top=$(sed -n 's/^module \([A-Za-z_0-9]*\).*/\1/p;T;q' "$netlist")
bench="$here/${top}_xstate.sv"
[[ -f $bench ]] || fail "no testbench for $top ($bench)"

read -ra simulator <<< "$GATE_SIM"
"${simulator[@]}" --top xstate_tb --log "$out/simulation.log" "${defines[@]}" "${libraries[@]}" \
  "$bench" "$here/sram_x_check.sv" "$netlist" "${blocks[@]}"
status=$?
grep -E "^xstate:|XSTATE FAIL|simulate:" "$out/simulation.log"
((status == 0)) || fail "simulation of $top exited $status (log $out/simulation.log)"
grep -q "^XSTATE PASS" "$out/simulation.log" || fail "simulation of $top gave no verdict (log $out/simulation.log)"
echo "xstate: PASS: $top, no control output X or Z after reset"
