#!/bin/sh
# Tile smoke test against the reference model, run as tests/tile/run.sh [SEED]

root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${1:-1}
work=${TILE_BUILD:-$root/build/rtl_tile/smoke}
threads=${TILE_THREADS:-4}

fail() {
  echo "$1"
  echo "TILE FAIL"
  exit 1
}

mkdir -p "$work" || fail "cannot make $work"
cd "$root" || fail "cannot enter $root"

# Expected rows from the reference model
python3 tests/tile/make_vectors.py "$seed" "$work/vectors.hex" || fail "vector step failed"

# Simulation build
# The cell model of the clock gate is ours and is never part of the RTL lists.
verilator --binary --timing --timescale 1ns/100ps -j "$threads" --top-module tb_psr_tile -Mdir "$work/obj" \
  rtl/psr_pkg.sv rtl/psr_fp_mul.sv rtl/psr_fp_add.sv rtl/psr_clock_gate.sv rtl/psr_tile.sv \
  tb/models/asap7_icg.sv tests/tile/tb_psr_tile.sv > "$work/build.log" 2>&1 \
  || fail "simulation build failed, see $work/build.log"

# Run
# A random start state shows that reset clears every valid bit behind the gates.
timeout 120 "$work/obj/Vtb_psr_tile" "+vectors=$work/vectors.hex" "+seed=$seed" \
  +verilator+rand+reset+2 "+verilator+seed+$seed" +verilator+quiet > "$work/run.log" 2>&1
status=$?
grep -v "^TILE " "$work/run.log"
if [ $status -ne 0 ] || grep -qx "TILE FAIL" "$work/run.log" || ! grep -qx "TILE PASS" "$work/run.log"; then
  echo "TILE FAIL"
  exit 1
fi
echo "TILE PASS"
