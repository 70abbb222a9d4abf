#!/usr/bin/env bash
# Runs the landing checks in order and prints one closing line of passes and failures.
set -u

cd "$(dirname "$0")/.."
log_dir=build/ci
mkdir -p "$log_dir"
jobs="${CI_JOBS:-3}"

passed=0
failed=0
failed_names=()

step() {
    local name=$1
    shift
    local log="$log_dir/$name.log"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failed_names+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/      /'
    fi
}

signoff_only() {
    local level=$1
    local checks=$2
    local out=$3
    shift 3
    signoff run "signoff/$level.toml" --only "$checks" -j "$jobs" --out "$out" "$@"
}

# A check whose misses stand in signoff/pending under KEY passes only while it
# still misses, and only if it printed the line that ends a complete run
# (SUMMARY, a pattern), since a crash is never a listed miss. With no row it
# must pass outright.
listed() {
    local key=$1
    local summary=$2
    shift 2
    local output
    output=$("$@" 2>&1)
    local status=$?
    echo "$output"
    if ! grep -q "^$key " signoff/pending; then
        return $status
    fi
    if [ $status -eq 0 ]; then
        echo "listed in signoff/pending as $key but nothing misses: remove the row"
        return 1
    fi
    if ! echo "$output" | grep -q "$summary" || echo "$output" | grep -q "no run"; then
        echo "the check did not run to its summary"
        return 1
    fi
    echo "misses listed in signoff/pending as $key"
}

# MODEL AND GENERATED FILES
step model_selftest python3 -m model.selftest
step model_checks_fail python3 -m model.selftest --verify-injections
step roms_current python3 model/gen_roms.py --check
step cases_current python3 tests/gen_cases.py --check

# FUNCTION
# The benches, coverage and mutants of both levels, and the frame tail sweep,
# need only sources. They run beside the flow, three threads each, and are
# joined before the summary.
background=()
start_background() {
    local name=$1
    shift
    ( step "$name" "$@" > "$log_dir/$name.result" 2>&1 ) &
    background+=("$name:$!")
}
eco_function() {
    make eco-rtl && signoff_only slowtime_eco2 lock,design,bench,coverage,mutants,faults build/ci/signoff_slowtime_eco2_function
}
start_background slowtime_function signoff_only slowtime lock,design,bench,coverage,mutants build/ci/signoff_slowtime_function
start_background rx_channel_function signoff_only rx_channel lock,design,bench,coverage,mutants build/ci/signoff_rx_channel_function
start_background slowtime_eco2_function eco_function

# FLOW AT FULL SIZE
step rx_channel_flow make rx_channel-route
# The top's synthesis reads the partition's timing view when it exists, as the
# release build's does, so the views come first.
step rx_channel_views make rx_channel-views
step slowtime_flow make slowtime-route
step slowtime_finish make build/slowtime/final.odb
step flow_reports python3 scripts/check_flow_reports.py rx_channel slowtime

# RELEASE 1.4 ON THE BASE
# Both levels to filled GDS, whose digests must be release 1.3's, then the
# change on the base top, its GDS against the base's layer by layer, and the
# frozen base and equivalence of its sign-off.
step base_gds make slowtime-gds
step eco_stage make eco
step eco_gds make build/slowtime_eco2/final.gds
step eco_gds_comparison make check-eco-gds
step eco_frozen signoff_only slowtime_eco2 frozen,equiv build/ci/signoff_slowtime_eco2_frozen
start_background frame_tail make check-tail
start_background dropped_saturation make check-saturation

# SUPPLY CURRENT DENSITY
# The sign-off command's IR runs write the supply currents into build/signoff,
# where the change's run also finds the partition's power. The partition's run
# comes first. The chain runs beside the checks below.
current_density_chain() {
    signoff run signoff/rx_channel.toml --only ir -j "$jobs" &&
        signoff run signoff/slowtime_eco2.toml --only ir -j "$jobs" &&
        make check-current-density
}
start_background current_density current_density_chain

# CONSTRAINTS ON THE PLACED DESIGNS
step rx_channel_early signoff run signoff/rx_channel.toml --early build/rx_channel/placed.def -j "$jobs" --out build/ci/signoff_rx_channel_early
step slowtime_early signoff run signoff/slowtime.toml --early build/slowtime/placed.def -j "$jobs" --out build/ci/signoff_slowtime_early

# FLAT TIMING
# The sign-off command extracts both levels, and the flat check links them.
step rx_channel_parasitics signoff_only rx_channel parasitics build/ci/flat_inputs/rx_channel
step slowtime_parasitics signoff_only slowtime_eco2 parasitics build/ci/flat_inputs/slowtime_eco2
step flat_timing listed flat_timing '^mode   corner' env FLAT_SIGNOFF=build/ci/flat_inputs make check-flat FLAT_ROOT=build/ci/flat_timing

# EQUIVALENCE
# The synthesized partition, then the routed netlists of both levels, each
# with a broken copy that must fail.
step rx_channel_equivalence make equiv-rx_channel
step final_equivalence make equiv-final-rx_channel equiv-final-slowtime
step final_equivalence_fails make equiv-final-mutant-rx_channel equiv-final-mutant-slowtime

# PROJECT CHECKS
step floorplan make check-floorplan
step spare_cells make check-spares
step scan_shift make check-scan
step four_state make check-fourstate
step trunk_report listed trunk_report '^trunk report: FAIL' make trunk-report

# JOIN
for entry in "${background[@]}"; do
    name=${entry%%:*}
    wait "${entry##*:}"
    cat "$log_dir/$name.result"
    if grep -q "^PASS  $name " "$log_dir/$name.result"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        failed_names+=("$name")
    fi
done

echo
if [ "$failed" -gt 0 ]; then
    echo "failed: ${failed_names[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
