#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

build=build/tb
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rtl=${RTL:-$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')}

mkdir -p $build
verilator --binary --timing -Wno-fatal -j 4 --threads 1 --timescale 1ns/1ps \
  +define+FUNCTIONAL --top-module tifb_tb --Mdir $build/obj \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $rtl tb/tifb_tb.sv > $build/verilator.log 2>&1 || { grep -A3 '%Error' $build/verilator.log | head -40; exit 1; }

tests=("$@")
if [ ${#tests[@]} -eq 0 ]; then
  tests=(workload order resync reconfig shapes drops stalls reset_core reset_ring reset_both)
fi

status=0
for test in "${tests[@]}"; do
  log=$build/${test//[ +=]/_}.log
  start=$(date +%s.%N)
  $build/obj/Vtifb_tb +test=$test ${EXTRA:-} +period_ns=9.943 > $log 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' $log | tail -1 || true)
  printf '%-12s %6.2f s  %s\n' "$test" "$seconds" "${verdict:-no verdict}"
  grep -q '^BENCH PASS$' <(grep -v '^- ' $log | tail -1) || status=1
done
exit $status
