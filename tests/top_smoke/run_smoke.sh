#!/bin/sh
# Smoke test of psr_top in the simulator, against the binary32 model
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/rtl_top/smoke}
jobs=${JOBS:-4}

mkdir -p "$out"
python3 "$root/tests/top_smoke/smoke_rows.py" --out "$out" --seed "${SEED:-1}"

sources="$root/rtl/psr_pkg.sv"
for file in "$root"/rtl/*.sv "$root"/tb/models/*.sv; do
  case "$file" in
    */psr_pkg.sv) ;;
    *) sources="$sources $file" ;;
  esac
done

verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_top_smoke -Mdir "$out/obj" \
  $sources "$root/tests/top_smoke/tb_top_smoke.sv" > "$out/build.log" 2>&1

"$out/obj/Vtb_top_smoke" "+rows=$out" > "$out/smoke.log" 2>&1 || true
cat "$out/smoke.log"

# Only a printed pass counts, so a crash or a time-out fails.
grep -q "^SMOKE PASS" "$out/smoke.log"
