#!/usr/bin/env bash
# FFT unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/fft/unit}
rtl=$root/rtl
kit=${PDK_ROOT:?set PDK_ROOT}/ihp-sg13g2/libs.ref
cd "$root"

# Confirm that the committed cases match the golden model
echo "fft unit: checking cases"
python3 tests/unit/fft/fft_golden.py --check --out tests/cases

# Build the bench with the kit's SRAM and cell models
echo "fft unit: building in $build"
mkdir -p "$build"
verilator --binary --timing --assert --build-jobs 2 \
    --timescale 1ns/1ps -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
    --Mdir "$build" --top-module fft_engine_tb -o fft_engine_tb \
    tests/unit/fft/fft_engine_tb.sv \
    "$rtl/fft_engine.sv" "$rtl/fft_radix4.sv" "$rtl/twiddle_rom.sv" \
    "$rtl/fft_banks.sv" "$rtl/sram_2p_256x32.sv" "$rtl/clock_gate.sv" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
    > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; echo "fft unit: FAIL, build failed"; exit 1; }

# Run and keep the verdict line
echo "fft unit: running"
"$build/fft_engine_tb" | tee "$build/run.log"
grep -q "fft unit: PASS" "$build/run.log"
