#!/bin/bash
# Whole sign-off from a clean checkout: both levels of every build (the two
# speed grades and the wide derivative) to GDS, the sign-off command at each
# level, the project's own reports and checks, then the hand-off views of
# every build and the comparison of the speed grades' tiles with release
# 1.4's checksums. With SIGNOFF_RECORD=1 each sign-off run renews its rows of
# runs/signoff.csv (signoff run --record) and runs without the release bars,
# which the sign-off command never takes together with --record.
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

# A whole run passes only with SIGNOFF PASS; an open item is still a miss here.
signoff_step() {
    local log=$1
    shift
    mkdir -p "$(dirname "$log")"
    local args=("$@")
    if [ "${SIGNOFF_RECORD:-}" = 1 ]; then
        args=()
        local arg
        for arg in "$@"; do
            [ "$arg" = --release ] || args+=("$arg")
        done
        args+=(--record)
    fi
    signoff run "${args[@]}" > "$log" 2>&1
    local status=$?
    tail -40 "$log"
    [ $status -eq 0 ] && tail -1 "$log" | grep -q "^SIGNOFF PASS"
}

logs=build/signoff_logs
mkdir -p "$logs"

# At most two top sign-off runs share the machine's memory at once: a run
# takes one of two slots, each a lock file, and waits while both are held.
top_slot() {
    local slot fd status
    while true; do
        for slot in 1 2; do
            exec {fd}>"$logs/top_slot_$slot.lock"
            if flock -n "$fd"; then
                "$@"
                status=$?
                exec {fd}>&-
                return $status
            fi
            exec {fd}>&-
        done
        sleep 30
    done
}

# One build: empty for 1,000 MHz, 1150, or wide for the wide derivative
build_signoff() {
    local build=$1
    local suffix=${build:+_$build}
    local in
    case $build in
        "") in="" ;;
        wide) in=" (wide derivative)" ;;
        *) in=" ($build MHz)" ;;
    esac
    local floorplan_targets="tile-check-floorplan top-check-floorplan tile-pin-test"
    # Every top and the derivative's tile are signed off with the release
    # bars, where nothing may be open; the speed grades' tiles are release
    # 1.4's, whose release runs passed, as make release-kept shows by checksum.
    local release=()
    local release_top=(--release)
    if [ "$build" = wide ]; then
        floorplan_targets="$floorplan_targets top-pin-test"
        release=(--release)
    fi
    passed=0
    failed=0
    failures=()
    step "tile to GDS$in" make BUILD=$build tile-final tile-abstract
    step "top to GDS$in" make BUILD=$build top-final
    step "tile sign-off$in" signoff_step $logs/psr_tile$suffix.log signoff/psr_tile$suffix.toml "${release[@]}"
    step "top sign-off$in" top_slot signoff_step $logs/psr_top$suffix.log signoff/psr_top$suffix.toml "${release_top[@]}"
    step "flat timing, stall and clock reports$in" make BUILD=$build -k reports REPORT_LAYOUT=final
    step "scan shift$in" make BUILD=$build scan-shift
    step "four-state reset check$in" make BUILD=$build xcheck
    step "floorplan checks$in" make BUILD=$build $floorplan_targets
    step "spare cells$in" make BUILD=$build top-check-spares
    step "scan inputs reach SI pins alone$in" make BUILD=$build scan-in-fanout scan-in-fanout-test
    step "SLVT share$in" make BUILD=$build slvt-share
    for name in "${failures[@]}"; do
        echo "failed: $name"
    done
    echo "build${in:- (1000 MHz)}: $passed passed, $failed failed"
    [ $failed -eq 0 ]
}

# The builds run side by side, each into folders of its own.
step "grade design files" python3 scripts/grade_designs.py --check
jobs_started=()
for build in "" 1150 wide; do
    build_signoff "$build" > $logs/build_${build:-1000}.log 2>&1 &
    jobs_started+=("$!:${build:-1000}")
done
for job in "${jobs_started[@]}"; do
    name=${job##*:}
    if wait "${job%%:*}"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failures+=("build $name (its log: $logs/build_$name.log)")
    fi
    cat $logs/build_$name.log
done

# Hand-off views of every build, then release 1.4's tile layouts and tile
# views, which the 1,000 MHz and 1,150 MHz builds keep byte for byte
step "hand-off views of every build" make handoff
step "release 1.4 tile layouts and tile views kept" make release-kept

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "signoff: $passed passed, $failed failed"
[ $failed -eq 0 ]
