#!/usr/bin/env bash
# Scan shift through every chain of a netlist
set -u -o pipefail

here=$(dirname "$0")
out=""
chains=""
netlist=""
blocks=()
cells=()
defines=()
unscanned=()

while (($#)); do
  case "$1" in
    --out) out=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --block) blocks+=("$2"); shift 2 ;;
    --cells) cells+=("$2"); shift 2 ;;
    --define) defines+=(--define "$2"); shift 2 ;;
    --unscanned) unscanned+=(--unscanned "$2"); shift 2 ;;
    *) echo "scan: unknown argument $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "scan: FAIL: $*" >&2
  exit 1
}

[[ -n $out && -n $chains && -n $netlist ]] || fail "usage: $0 --out DIR --chains N --netlist FILE [--block FILE]... [--cells FILE]... [--define NAME]..."
[[ -n ${GATE_SIM:-} ]] || fail "GATE_SIM must hold the simulator command"
for file in "$netlist" "${blocks[@]}" "${cells[@]}"; do
  [[ -f $file ]] || fail "missing file $file"
done
mkdir -p "$out"

# Chain lengths come from the netlist itself
block_args=()
for block in "${blocks[@]}"; do
  block_args+=(--block "$block")
done
cell_args=()
libraries=()
for cell in "${cells[@]}"; do
  cell_args+=(--cells "$cell")
  libraries+=(--library "$cell")
done
python3 "$here/chains.py" --netlist "$netlist" "${block_args[@]}" "${cell_args[@]}" \
  --chains "$chains" --plusargs "$out/plusargs" "${unscanned[@]}" | tee "$out/chains.txt"
((PIPESTATUS[0] == 0)) || fail "chain trace of $netlist"

top=$(sed -n 's/^+top=//p' "$out/plusargs")
wrapper="$here/${top}_dut.sv"
[[ -f $wrapper ]] || fail "no shift wrapper for $top ($wrapper)"

read -ra simulator <<< "$GATE_SIM"
"${simulator[@]}" --top scan_shift_tb --log "$out/simulation.log" "${defines[@]}" \
  "${libraries[@]}" --plusargs "$out/plusargs" \
  "$here/scan_shift_tb.sv" "$wrapper" "$netlist" "${blocks[@]}"
status=$?
grep -E "^scan:|SCAN FAIL|simulate:" "$out/simulation.log"
((status == 0)) || fail "simulation of $top exited $status (log $out/simulation.log)"
grep -q "^SCAN PASS" "$out/simulation.log" || fail "simulation of $top gave no verdict (log $out/simulation.log)"
echo "scan: PASS: $top, every chain shifts at its length"
