#!/usr/bin/env bash
set -e

cd "$(dirname "$0")/../.."

OUT=${UNIT_OUT:-build/unit}
mkdir -p "$OUT"

RTL="tb/models/asap7_cells.sv rtl/ssbs_clock_gate.sv"

status=0
for bench in quant rotator; do
  case $bench in
    quant) sources="rtl/ssbs_phase_quant.sv" ;;
    rotator) sources="rtl/ssbs_rotator.sv" ;;
  esac

  if ! verilator --binary --timing --build-jobs 2 -Wno-fatal -Wno-DECLFILENAME -Wno-LATCH \
    --Mdir "$OUT/$bench" --top-module "${bench}_tb" -o "${bench}_tb" \
    $RTL $sources "tests/unit/${bench}_tb.sv" > "$OUT/$bench.build.log" 2>&1; then
    tail -n 20 "$OUT/$bench.build.log"
    echo "BENCH FAIL"
    exit 1
  fi

  "$OUT/$bench/${bench}_tb" | tee "$OUT/$bench.log"
  if ! grep -qx "BENCH PASS" "$OUT/$bench.log" || grep -qx "BENCH FAIL" "$OUT/$bench.log"; then
    status=1
  fi
done

exit $status
