#!/usr/bin/env bash
# Port bench of mvc_column on the RTL as it stands and on each deliberate fault beside this script
set -u
cd "$(dirname "$0")/../../.."

cases=tests/cases/port_bench
table=$cases/expected.tsv
out=${PORT_BENCH_OUT:-build/port_bench}
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
seeds="1 2 3"
mkdir -p "$out"

problems=0

problem() {
  echo "port bench: FAIL: $*"
  problems=$((problems + 1))
}

build() {
  local rtl=$1 objects=$2
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module mvc_column_ports_tb -Mdir "$objects" \
    tests/column/mvc_column_ports_tb.sv \
    "$rtl/mvc_column.sv" "$rtl/mvc_packer.sv" "$rtl/mvc_wbuf.sv" "$rtl/mvc_lcache.sv" \
    "$rtl/mvc_sram.sv" "$rtl/mvc_clock_gate.sv" \
    "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    tests/unit/clock_gate_model.v >"$objects.build.log" 2>&1
}

# Last summary line of a run: BENCH PASS, or BENCH FAIL with or without a count
verdict() {
  grep -E '^BENCH (PASS|FAIL)(: .*)?$' "$1" | tail -n 1
}

# Unchanged RTL
if ! build rtl "$out/unchanged"; then
  problem "the bench does not build on the unchanged RTL, see $out/unchanged.build.log"
else
  for seed in $seeds; do
    log=$out/unchanged.seed$seed.log
    timeout 60 "$out/unchanged/Vmvc_column_ports_tb" +seed=$seed +period_ns=8.695 >"$log" 2>&1
    status=$?
    if [ $status -eq 0 ] && [ "$(verdict "$log")" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error' "$log"; then
      echo "unchanged RTL, seed $seed: BENCH PASS"
    else
      problem "unchanged RTL, seed $seed: exit $status, '$(verdict "$log")', see $log"
    fi
  done
fi

# Every patch needs an expected message, and every message a patch
for patch in "$cases"/*.patch; do
  name=$(basename "$patch")
  if ! tail -n +2 "$table" | cut -f 1 | grep -qxF "$name"; then
    problem "$name has no expected message in $table"
  fi
done

while IFS=$'\t' read -r name expected; do
  patch=$cases/$name
  if [ ! -f "$patch" ]; then
    problem "$name is listed in $table but missing"
    continue
  fi

  # Patched copy of rtl/
  work=$(mktemp -d "$out/rtl.XXXXXX")
  cp -r rtl "$work/rtl"
  if ! patch -p1 -s -F 0 --no-backup-if-mismatch -d "$work" <"$patch" >"$out/${name%.patch}.patch.log" 2>&1; then
    problem "$name does not apply, see $out/${name%.patch}.patch.log"
    rm -rf "$work"
    continue
  fi
  objects=$out/${name%.patch}
  if ! build "$work/rtl" "$objects"; then
    problem "the bench does not build with $name, see $objects.build.log"
    rm -rf "$work"
    continue
  fi
  rm -rf "$work"

  # Each seed must fail, through the bench's own check and with the expected message
  for seed in $seeds; do
    log=$objects.seed$seed.log
    timeout 60 "$objects/Vmvc_column_ports_tb" +seed=$seed +period_ns=8.695 >"$log" 2>&1
    status=$?
    summary=$(verdict "$log")
    if [ $status -ne 0 ] || grep -qE '%Error|Assertion failed' "$log"; then
      problem "$name, seed $seed: the run stopped on its own (exit $status), see $log"
    elif [ "${summary%%:*}" != "BENCH FAIL" ]; then
      problem "$name, seed $seed: '$summary' instead of BENCH FAIL, see $log"
    elif ! grep -E '^BENCH FAIL cycle [0-9]+: ' "$log" | grep -qE "$expected"; then
      problem "$name, seed $seed: BENCH FAIL, but not with '$expected', see $log"
    else
      echo "$name, seed $seed: BENCH FAIL as expected ($(grep -E '^BENCH FAIL cycle [0-9]+: ' "$log" | grep -cE "$expected") such failures)"
    fi
  done
done < <(tail -n +2 "$table")

if [ $problems -ne 0 ]; then
  echo "port bench: $problems problems"
  exit 1
fi
echo "port bench: unchanged RTL passes, every deliberate fault is found"
