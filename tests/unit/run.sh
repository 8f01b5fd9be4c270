#!/bin/bash
# Binary32 unit tests in Verilator
set -u
cd "$(dirname "$0")/../.."

build=build/fp
mkdir -p "$build"
passed=0
failed=0

# Vectors against the model
if python3 tests/unit/fp_vectors.py --check; then
  echo "vectors: tests/cases/fp_mul.txt and fp_add.txt match the model"
else
  echo "vectors: stale, rerun tests/unit/fp_vectors.py"
  failed=$((failed + 1))
fi

# One testbench build per unit
for unit in mul add; do
  objects="$build/obj_$unit"
  rm -rf "$objects"
  if ! verilator --binary --timing -j 4 --top-module tb_psr_fp_unit -GUNIT="\"$unit\"" \
      --Mdir "$objects" -o tb \
      rtl/psr_pkg.sv rtl/psr_fp_mul.sv rtl/psr_fp_add.sv tests/unit/tb_psr_fp_unit.sv \
      > "$build/verilate_$unit.log" 2>&1; then
    tail -n 20 "$build/verilate_$unit.log"
    echo "$unit: build failed, see $build/verilate_$unit.log"
    failed=$((failed + 1))
    continue
  fi

  "$objects/tb" +vectors="tests/cases/fp_$unit.txt" > "$build/run_$unit.log" 2>&1
  status=$?
  grep -v '^- ' "$build/run_$unit.log" | tail -n 20
  if [ "$status" -eq 0 ] && grep -qx "UNIT PASS" "$build/run_$unit.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

echo "fp_units: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 2 ]
