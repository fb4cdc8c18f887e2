#!/bin/bash
# Unit tests on faulty RTL
# Each patch in tests/cases/faults breaks one line of the RTL in a way that the
# top-level bench lets pass. The unit test that its header names must fail on
# the patched copy, and fail in a run, not in its build or lint.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FAULTS_BUILD_DIR:-$root/build/unit/faults}
cases=${FAULTS_CASES_DIR:-$root/tests/cases/faults}
match=${FAULTS_MATCH:-*}
mkdir -p "$build"

caught=0
missed=0
shopt -s nullglob
patches=("$cases"/$match.patch)
if [ ${#patches[@]} -eq 0 ]; then
  echo "faults: no patch in $cases"
  exit 1
fi

for patch in "${patches[@]}"; do
  name=$(basename "$patch" .patch)
  if [ ! -f "$patch" ]; then
    echo "faults: no patch $patch"
    missed=$((missed + 1))
    continue
  fi
  unit=$(sed -n 's/^unit: //p' "$patch" | head -n 1)
  settings=$(sed -n 's/^settings: //p' "$patch" | head -n 1)
  if [ -z "$unit" ] || [ ! -f "$root/tests/unit/$unit/run.sh" ]; then
    echo "faults: $name names no unit test"
    missed=$((missed + 1))
    continue
  fi

  # Patch a copy of the RTL
  work=$build/$name
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$root/rtl" "$work/rtl"
  if ! patch -d "$work" -p1 --quiet --forward < "$patch" > "$work/patch.log" 2>&1; then
    cat "$work/patch.log"
    echo "faults: $name does not apply"
    missed=$((missed + 1))
    continue
  fi
  if diff -rq "$root/rtl" "$work/rtl" > /dev/null; then
    echo "faults: $name changes nothing"
    missed=$((missed + 1))
    continue
  fi

  # Run the unit test on it
  log=$work/unit.log
  # shellcheck disable=SC2086
  env RTL_DIR="$work/rtl" BUILD_DIR="$work/unit" $settings bash "$root/tests/unit/$unit/run.sh" > "$log" 2>&1
  status=$?
  if grep -q -E "build failed|lint of .* failed" "$log"; then
    grep -m 3 -E "build failed|lint of|%Error" "$log"
    echo "faults: $name stops the $unit build, which proves nothing"
    missed=$((missed + 1))
  elif [ "$status" -eq 0 ]; then
    echo "faults: $name passes the $unit unit test"
    missed=$((missed + 1))
  else
    echo "faults: $name caught by the $unit unit test: $(grep -m 1 -E 'ERROR|FAIL|failed' "$log")"
    caught=$((caught + 1))
  fi
done

echo "faults: $caught caught, $missed missed"
[ "$missed" -eq 0 ]
