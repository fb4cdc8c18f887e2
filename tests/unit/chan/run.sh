#!/bin/sh
# Channelizer unit test
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${BUILD_DIR:-$root/build/chan/unit}
rtl=$root/rtl
cells=${PDK_ROOT:?set PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# Write the golden files
echo "chan unit: golden files in $out"
python3 "$here/gen_golden.py" --out "$out"

# Build the testbench with the kit's clock gate model
echo "chan unit: building the testbench"
verilator --binary --timing --assert --build-jobs 2 --timescale 1ns/1ps \
  -Wno-fatal -Wno-SPECIFYIGN -Wno-lint -Wno-style \
  --Mdir "$out/obj" -o tb_chan --top tb_chan \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$rtl/clock_gate.sv" "$rtl/coef_bank.sv" "$rtl/adc_input.sv" \
  "$rtl/chan_polyphase.sv" "$rtl/chan_dft8.sv" \
  "$here/tb_chan.sv" > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; echo "chan unit: build failed"; exit 1; }

# Simulate
echo "chan unit: simulating"
"$out/obj/tb_chan" +golden="$out"
