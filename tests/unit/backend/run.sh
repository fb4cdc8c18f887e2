#!/bin/sh
# Back-end unit test at every peak-table depth

set -eu
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=$root/rtl
build=${BUILD_DIR:-$root/build/unit/backend}
depths=${DEPTHS:-"3 4 5 6"}
cases=$root/tests/cases
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

# Define FUNCTIONAL for the macro models, and simulate the clock gate on the kit's cell model.
sources="$root/tests/unit/backend/backend_tb.sv
  $rtl/peak_detect.sv $rtl/peak_table.sv $rtl/assign_unit.sv
  $rtl/adjacency_ram.sv $rtl/sram_1p_256x32.sv $rtl/target_fifo.sv
  $rtl/sram_2p_256x32.sv $rtl/clock_gate.sv
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"

echo "backend: checking the cases against the reference model"
python3 "$root/tests/unit/backend/gen_backend.py" --check > "$build/cases.log" || {
  tail -n 3 "$build/cases.log"
  echo "backend: cases are out of date, run tests/unit/backend/gen_backend.py"
  exit 1
}

passed=0
failed=0
for depth in $depths; do
  echo "backend: building the bench at PEAK_DEPTH $depth"
  # shellcheck disable=SC2086
  if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
      -Wno-INITIALDLY -DFUNCTIONAL --top-module backend_tb -GPEAK_DEPTH="$depth" \
      -Mdir "$build/d$depth" $sources > "$build/d$depth.build.log" 2>&1; then
    grep -m 5 '%Error' "$build/d$depth.build.log" || tail -n 5 "$build/d$depth.build.log"
    echo "backend: build failed at depth $depth"
    failed=$((failed + 1))
    continue
  fi

  for case in mixed fill consecutive_groups; do
    log=$build/d$depth.$case.log
    if "$build/d$depth/Vbackend_tb" +stim="$cases/backend_$case.stim.hex" \
        +expect="$cases/backend_${case}_d$depth.expect.hex" > "$log" 2>&1; then
      echo "backend: depth $depth $case: $(grep -m 1 '^PASS' "$log")"
      passed=$((passed + 1))
    else
      grep -m 5 -E 'ERROR|FAIL|Assertion' "$log" || tail -n 5 "$log"
      echo "backend: depth $depth $case failed"
      failed=$((failed + 1))
    fi
  done

  # Run once on a corrupted expectation, which the bench must reject.
  bad=$build/d$depth.bad.expect.hex
  python3 -c 'import sys
lines = open(sys.argv[1]).read().splitlines()
lines[2] = "%08x" % (int(lines[2], 16) ^ 1)
open(sys.argv[2], "w").write("\n".join(lines) + "\n")' "$cases/backend_mixed_d$depth.expect.hex" "$bad"
  if "$build/d$depth/Vbackend_tb" +stim="$cases/backend_mixed.stim.hex" +expect="$bad" \
      > "$build/d$depth.bad.log" 2>&1; then
    echo "backend: depth $depth accepted a corrupted W0 expectation"
    failed=$((failed + 1))
  else
    echo "backend: depth $depth rejects a corrupted W0 expectation"
    passed=$((passed + 1))
  fi
done

echo "backend: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
