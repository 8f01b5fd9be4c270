#!/bin/bash
# Landing checks: function sign-off of both levels, then for each build (the
# two speed grades and the wide derivative) the flows through placement with
# the tile's equivalence check, both floorplan checks and the early sign-off
# of both levels.
# Every step runs even after a failure, and the last line counts them.

cd "$(dirname "$0")/.." || exit 2

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start
    start=$(date +%s)
    echo "== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "== $name: passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "== $name: FAILED after $(( $(date +%s) - start )) s"
    fi
}

# A sign-off run passes only with exit 0 and a verdict line that is not FAIL
# or ERROR.
signoff_step() {
    local log=$1
    shift
    mkdir -p "$(dirname "$log")"
    signoff run "$@" > "$log" 2>&1
    local status=$?
    tail -25 "$log"
    [ $status -eq 0 ] && tail -1 "$log" | grep -Eq "^SIGNOFF (PASS|OPEN|PARTIAL)"
}

logs=build/ci
mkdir -p "$logs"

step "top function" signoff_step $logs/top_function.log signoff/psr_top.toml \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function
step "tile function" signoff_step $logs/tile_function.log signoff/psr_tile.toml \
    --only lock,design,bench --out build/signoff/ci_tile_function
step "grade design files" make grade-designs-test

# Every build: empty for 1,000 MHz, 1150, or wide for the wide derivative
for build in "" 1150 wide; do
    suffix=${build:+_$build}
    case $build in
        "") in="" ;;
        wide) in=" (wide derivative)" ;;
        *) in=" ($build MHz)" ;;
    esac
    step "tile flow through placement$in" make BUILD=$build tile-place tile-abstract
    step "tile floorplan check$in" make BUILD=$build tile-check-floorplan
    step "tile equivalence$in" make BUILD=$build tile-equivalence
    step "tile pin list test$in" make BUILD=$build tile-pin-test
    step "tile early sign-off$in" signoff_step $logs/tile_early$suffix.log signoff/psr_tile$suffix.toml \
        --early build/psr_tile$suffix/2_place.def --out build/signoff/ci_tile_early$suffix
    step "top flow through placement$in" make BUILD=$build top-place
    step "top floorplan check$in" make BUILD=$build top-check-floorplan
    if [ "$build" = wide ]; then
        step "top pin alignment test$in" make BUILD=$build top-pin-test
    fi
    step "top early sign-off$in" signoff_step $logs/top_early$suffix.log signoff/psr_top$suffix.toml \
        --early build/psr_top$suffix/synth/psr_top.v --out build/signoff/ci_top_early$suffix
done
step "SLVT share check test" make slvt-share-test SLVT_TEST_TILE=build/psr_tile/place/psr_tile.v
step "release 1.4 checksum comparison test" make release-kept-test

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ $failed -eq 0 ]
