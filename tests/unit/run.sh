#!/usr/bin/env bash
# Unit benches of single units, built with Verilator; each must end in BENCH PASS
set -u
cd "$(dirname "$0")/../.."
out=build/unit
mkdir -p "$out"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
gate=tests/unit/clock_gate_model.v

declare -A files=(
  [mvc_column]="rtl/mvc_column.sv rtl/mvc_packer.sv rtl/mvc_wbuf.sv rtl/mvc_lcache.sv rtl/mvc_sram.sv rtl/mvc_clock_gate.sv $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  [mvc_ofifo]="rtl/mvc_ofifo.sv rtl/mvc_sync.sv rtl/mvc_clock_gate.sv"
  [mvc_regs]="rtl/mvc_regs.sv rtl/mvc_copy_port.sv rtl/mvc_sync.sv rtl/mvc_clock_gate.sv"
  [mvc_timing]="rtl/mvc_timing.sv rtl/mvc_clock_gate.sv"
)

failed=0
passed=0
for unit in mvc_column mvc_ofifo mvc_regs mvc_timing; do
  log=$out/$unit.log
  if ! verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --top-module ${unit}_tb -Mdir "$out/obj_$unit" tests/unit/${unit}_tb.sv ${files[$unit]} $gate >"$out/$unit.build.log" 2>&1; then
    echo "$unit: build failed, see $out/$unit.build.log"
    failed=$((failed + 1))
    continue
  fi
  "$out/obj_$unit/V${unit}_tb" >"$log" 2>&1
  status=$?
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "$unit: pass"
    passed=$((passed + 1))
  else
    echo "$unit: FAIL (exit $status), see $log"
    failed=$((failed + 1))
  fi
done
echo "unit: $passed passed, $failed failed"
[ $failed -eq 0 ]
