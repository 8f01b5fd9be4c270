#!/bin/sh
# Spare cell checks on spoiled copies of the final top: tests/spares/run.sh OUT, with the
# settings that make spare-test passes in the environment

# The options come unquoted and hold name patterns, which the shell must not expand.
set -f
out=$1
here=$(cd "$(dirname "$0")" && pwd)
failed=0

# Each check must fail on its spoiled copy, with the fault named
expect() {
  name=$1
  message=$2
  shift 2
  "$@" > "$out/$name.log" 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -q "$message" "$out/$name.log"; then
    echo "$name: fails as it must ($(grep -m1 "$message" "$out/$name.log" | sed 's/^ *//'))"
  else
    echo "$name: exit $status without \"$message\", log in $out/$name.log"
    failed=1
  fi
}

mkdir -p "$out"
python3 "$here/spoil.py" --def "$SPARE_DEF" --netlist "$SPARE_NETLIST" --out "$out" || exit 1

expect floorplan_chained "spare flop spare_local_0_flop is on a chain" \
  python3 scripts/check_floorplan.py --level top --def "$out/chained.def" $FLOORPLAN_OPTIONS
expect spares_removed "spares of .* are gone" \
  python3 scripts/spare_cells.py --def "$out/removed.def" $SPARE_OPTIONS
expect scan_chained "spare flop spare_local_0_flop is on chains" \
  python3 scripts/scan_shift/scan_chains.py --netlist "$out/chained.v" --out "$out/scan_chained" $SCAN_OPTIONS
expect scan_enabled "spare flop spare_local_0_flop has its SE not tied low" \
  python3 scripts/scan_shift/scan_chains.py --netlist "$out/enabled.v" --out "$out/scan_enabled" $SCAN_OPTIONS

if [ $failed -ne 0 ]; then
  echo "SPARE TEST FAIL"
  exit 1
fi
echo "SPARE TEST PASS: every check failed on its spoiled copy"
