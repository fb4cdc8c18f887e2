#!/usr/bin/env bash
# Butterfly unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/butterfly/unit}
rtl=$root/rtl
cells=${PDK_ROOT:?set PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
cd "$root"
mkdir -p "$build"

# Confirm that the committed cases match the reference model
echo "butterfly unit: checking cases"
python3 tests/unit/butterfly/butterfly_golden.py --check

# Build the bench on a given twiddle table, with the kit's clock gate model
build_bench() {
    local dir=$1
    local table=$2
    verilator --binary --timing --assert --build-jobs 2 \
        --timescale 1ns/1ps -DFUNCTIONAL \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        --Mdir "$dir" --top-module butterfly_tb -o butterfly_tb \
        tests/unit/butterfly/butterfly_tb.sv \
        "$rtl/fft_radix4.sv" "$table" "$rtl/clock_gate.sv" \
        "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
        > "$dir.build.log" 2>&1 || { tail -40 "$dir.build.log"; echo "butterfly unit: FAIL, build failed"; exit 1; }
}

echo "butterfly unit: building in $build"
build_bench "$build/bench" "$rtl/twiddle_rom.sv"

# Run and keep the verdict line
echo "butterfly unit: running"
"$build/bench/butterfly_tb" > "$build/run.log" 2>&1 || true
cat "$build/run.log"
grep -q "^butterfly unit: PASS" "$build/run.log" || { echo "butterfly unit: FAIL"; exit 1; }

# Change c of T(1) by one step in a copy of the table, which the bench must reject
echo "butterfly unit: building on a table with T(1) changed"
mkdir -p "$build/broken"
python3 - "$rtl/twiddle_rom.sv" "$build/broken/twiddle_rom.sv" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
entry = re.compile(r"(6'd1: *\w+ *= *)(-?)(1[23]'sd)(\d+);")
match = entry.search(text)
if not match:
    sys.exit("butterfly unit: no entry for exponent 1 in the table")
value = -int(match.group(4)) if match.group(2) else int(match.group(4))
value += 1
literal = "%s%s%s%d;" % (match.group(1), "-" if value < 0 else "", match.group(3), abs(value))
print("butterfly unit: '%s' becomes '%s'" % (match.group(0), literal))
open(sys.argv[2], "w").write(text[:match.start()] + literal + text[match.end():])
EOF
build_bench "$build/broken/bench" "$build/broken/twiddle_rom.sv"
"$build/broken/bench/butterfly_tb" > "$build/broken/run.log" 2>&1 || true
if grep -q "^butterfly unit: PASS" "$build/broken/run.log" || ! grep -q "^butterfly unit: FAIL" "$build/broken/run.log"; then
    tail -5 "$build/broken/run.log"
    echo "butterfly unit: FAIL, the changed table was not rejected"
    exit 1
fi
grep -m 3 "MISMATCH" "$build/broken/run.log"
echo "butterfly unit: the changed table is rejected, $(grep -m 1 '^butterfly unit: FAIL' "$build/broken/run.log" | sed 's/^butterfly unit: FAIL, //')"

echo "butterfly unit: PASS"
