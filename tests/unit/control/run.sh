#!/bin/bash
# Control path unit test
set -u
cd "$(dirname "$0")/../../.."

build=${BUILD_DIR:-build/control/unit}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
rtl="rtl/axi_lite_slave.sv rtl/cdc_handshake.sv rtl/csr.sv rtl/id_value.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv"
kit="-v $cells/sg13g2_stdcell.v -v $cells/sg13g2_udp.v -Wno-SPECIFYIGN tests/unit/control/kit_cells.vlt tests/unit/control/reset_use.vlt"
mkdir -p $build

# lint the control units
echo "lint: control units"
for top in axi_lite_slave cdc_handshake csr; do
  if ! verilator --lint-only -Wall --timescale 1ns/1ps --top-module $top $rtl $kit > $build/lint_$top.log 2>&1; then
    cat $build/lint_$top.log
    echo "lint of $top failed"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# build the testbench
echo "build: control_tb"
# One C function per block avoids a fork split across functions; -O0
# keeps the compile short.
if ! verilator --binary --timing -j 2 --x-initial unique --output-split-cfuncs 0 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-INITIALDLY -Wno-ZERODLY \
    --top-module control_tb -Mdir $build/obj tests/unit/control/control_tb.sv $rtl $kit > $build/build.log 2>&1; then
  tail -30 $build/build.log
  echo "build failed"
  echo "0 passed, 1 failed"
  exit 1
fi

# check the reset values from random start states
passed=0
failed=0
low_starts=0
start_failures=0
echo "run: reset values from 16 random start states"
for seed in $(seq 1 16); do
  log=$build/start_$seed.log
  $build/obj/Vcontrol_tb +start_only +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1
  if ! grep -q "control unit test: 1 passed, 0 failed" "$log"; then
    grep -E "ERROR" "$log" | head -5
    start_failures=$((start_failures + 1))
  fi
  if grep -q "core reset synchronizer low" "$log"; then
    low_starts=$((low_starts + 1))
  fi
done
echo "start states: $start_failures of 16 with errors, $low_starts with the synchronized reset starting low"
if [ "$start_failures" -eq 0 ] && [ "$low_starts" -gt 0 ]; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

# run from zeros, then from random start states at other clock phases
runs=("+seed=1 +fabric_phase_ps=2900"
      "+seed=2 +fabric_phase_ps=7100 +verilator+rand+reset+2 +verilator+seed+2"
      "+seed=3 +fabric_phase_ps=11300 +verilator+rand+reset+2 +verilator+seed+3")
for args in "${runs[@]}"; do
  echo "run: $args"
  log=$build/run_$(echo "$args" | tr -c 'a-z0-9' '_').log
  $build/obj/Vcontrol_tb $args > "$log" 2>&1
  grep -E "test |reset in|ERROR" "$log" | head -60
  if grep -q "control unit test: [0-9]* passed, 0 failed" "$log" && ! grep -q "ERROR" "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
