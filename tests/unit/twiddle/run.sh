#!/usr/bin/env bash
# Twiddle table field check
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/twiddle/unit}
table=$root/rtl/twiddle_rom.sv
cd "$root"
mkdir -p "$build"

for tool in yosys verilator python3; do
    command -v "$tool" > /dev/null || { echo "twiddle table: FAIL, $tool not found"; exit 1; }
done

# Elaborate a table alone, with literal overflow and width diagnostics as errors
check_table() {
    local file=$1
    local name=$2
    local failed=0
    local entries

    entries=$(grep -c "= *-\?[0-9]*'sd[0-9]*;" "$file")
    echo "twiddle table: $name holds $entries sized entries"
    if [ "$entries" -eq 0 ]; then
        echo "twiddle table: no sized entries found in $file"
        return 1
    fi

    yosys -p "read_slang --top twiddle_rom -Werror=vector-overflow -Werror=constant-conversion \
        -Werror=width-trunc -Werror=int-overflow --diag-abs-paths $file" > "$build/$name.slang.log" 2>&1 || failed=1
    grep -h "error:\|warning:" "$build/$name.slang.log" | head -5
    if ! grep -q "Build succeeded: 0 errors, 0 warnings" "$build/$name.slang.log"; then
        failed=1
    fi

    verilator --lint-only -Wno-lint -Wno-style -Wwarn-WIDTH -Werror-WIDTH --top-module twiddle_rom \
        "$file" > "$build/$name.lint.log" 2>&1 || failed=1
    grep -h "^%" "$build/$name.lint.log" | grep -v "^%Error: Exiting" | head -5

    return $failed
}

echo "twiddle table: checking $table"
if ! check_table "$table" table; then
    echo "twiddle table: FAIL"
    exit 1
fi
echo "twiddle table: every entry fits its field"

# Widen one entry in a copy, which the check must reject
broken=0
widen() {
    local name=$1
    local pattern=$2
    local literal=$3
    local needed=$4
    local copy=$build/$name.sv

    python3 - "$table" "$copy" "$pattern" "$literal" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
match = re.search(r"= *(%s);" % sys.argv[3], text)
if not match:
    sys.exit(3)
line = text[:match.start()].count("\n") + 1
print("twiddle table: line %d, %s becomes %s" % (line, match.group(1), sys.argv[4]))
open(sys.argv[2], "w").write(text[:match.start(1)] + sys.argv[4] + text[match.end(1):])
EOF
    case $? in
        0) ;;
        3)
            echo "twiddle table: no entry $pattern for $name"
            [ "$needed" = needed ] && broken=$((broken + 1))
            return
            ;;
        *) broken=$((broken + 1)); return ;;
    esac
    if check_table "$copy" "$name"; then
        echo "twiddle table: $name was accepted"
        broken=$((broken + 1))
    else
        echo "twiddle table: $name is rejected"
    fi
}

echo "twiddle table: widening single entries in copies"
widen overflow_12 "-?12'sd[0-9]+" "-12'sd2239" needed
widen truncated_12 "-?12'sd[0-9]+" "-13'sd2239" needed
widen narrowed_difference "-13'sd2239" "-12'sd2239" optional
widen overflow_13 "-?13'sd[0-9]+" "13'sd4500" optional
if [ "$broken" -ne 0 ]; then
    echo "twiddle table: FAIL, $broken widened tables were not rejected"
    exit 1
fi

echo "twiddle table: PASS"
