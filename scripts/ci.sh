#!/usr/bin/env bash
# Ananas-TRG continuous integration

set -u -o pipefail
cd "$(dirname "$0")/.."

variant=${VARIANT:-base}
threads=${THREADS:-8}
final_threads=${FINAL_THREADS:-4}
out=build/ci/$variant
mkdir -p "$out"

passed=0
failed=0
failures=()
declare -A background_pids

# Run one step, keep its log, and count it
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "ci: $name ..."
    if "$@" > "$out/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $((SECONDS - start)) s, last lines of $out/$name.log:"
        tail -n 25 "$out/$name.log"
    fi
}

# Start one step beside the others, with its log and exit status in files
start_step() {
    local name=$1
    shift
    echo "ci: $name started beside the other steps"
    (
        start=$SECONDS
        "$@" > "$out/$name.log" 2>&1
        echo "$? $((SECONDS - start))" > "$out/$name.status"
    ) &
    background_pids[$name]=$!
}

# Wait for a step started beside the others, and count it
finish_step() {
    local name=$1
    local status=1
    local seconds=0
    wait "${background_pids[$name]}"
    if [ -f "$out/$name.status" ]; then
        read -r status seconds < "$out/$name.status"
    fi
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        echo "ci: $name passed in $seconds s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED in $seconds s, last lines of $out/$name.log:"
        tail -n 25 "$out/$name.log"
    fi
}

# Accept a partial sign-off verdict only when every check that failed has a row in signoff/pending
signoff_partial() {
    local log=$1
    shift
    signoff run "$@" > "$log.raw" 2>&1
    local status=$?
    cat "$log.raw"
    if [ $status -ne 0 ]; then
        return 1
    fi
    if grep -q '^ERROR ' "$log.raw"; then
        return 1
    fi
    local check
    for check in $(sed -n 's/^FAIL  *\([a-z_]*\) .*/\1/p' "$log.raw"); do
        if ! grep -Eq "^ananas_trg[^: ]*:$check(:| |$)" signoff/pending; then
            echo "ci: sign-off check $check failed and is not pending"
            return 1
        fi
        echo "ci: sign-off check $check failed and is listed in signoff/pending"
    done
    grep -Eq '^SIGNOFF (PARTIAL|OPEN)' "$log.raw"
}

# Check the reference model, and that the committed cases of both revisions are its output
step model_checks python3 model/test_model.py
step model_cases python3 model/gen_cases.py --check

# Run the final revision's bench, coverage and mutants while the base revision's steps go on
if [ "$variant" != final ]; then
    start_step signoff_function_final signoff_partial "$out/signoff_function_final" signoff/ananas_trg.toml \
        -D variant=final --only design,bench,coverage,mutants -j "$final_threads" --out "$out/signoff_function_final"
fi

# Apply ECO 1's patch to a copy of the frozen sources, check its model, and run its bench, coverage, mutants
# and the lock through sign-off beside the other steps
step eco_sources make eco-sources VARIANT=eco1
step eco_sources_selftest make eco-sources-selftest
step eco_model_checks bash -c "cd build/eco1/src && python3 model/test_model.py"
start_step signoff_function_eco1 signoff_partial "$out/signoff_function_eco1" signoff/ananas_trg.eco1.toml \
    -D variant=eco1 -D build=build/eco1 --only lock,design,bench,coverage,mutants -j "$final_threads" \
    --out "$out/signoff_function_eco1"

# Run the bench, coverage, mutants and the lock through sign-off
step signoff_function signoff_partial "$out/signoff_function" signoff/ananas_trg.toml \
    -D variant=$variant --only lock,design,bench,coverage,mutants -j "$threads" --out "$out/signoff_function"

# Upset the core's reset synchronizer during and between APB transfers
step reset_upset make reset-upset CHECKS_DIR="$out/checks"

# Reset the core close to the APB completion and to SRAM writes, with the reset's skew modelled
step reset_cross make reset-cross CHECKS_DIR="$out/checks"

# Build through global placement, with the flow's own checks
step flow make ci-flow VARIANT=$variant THREADS=$threads

# Prove the placed netlist equal to the RTL
step equivalence make equiv VARIANT=$variant

# Hold the constraints to the specification's limits on the placed design
step signoff_early signoff_partial "$out/signoff_early" signoff/ananas_trg.toml \
    -D variant=$variant --early build/$variant/gplace/ananas_trg.def -j "$threads" --out "$out/signoff_early"

# Hold the placed design to the floorplan and scan targets, and show the check can fail
step floorplan make check-floorplan VARIANT=$variant CHECK_STAGE=gplace
step floorplan_selftest make check-floorplan-selftest VARIANT=$variant
step flow_selftest make check-flow-selftest VARIANT=$variant THREADS=$threads

# Show that the strict antenna check fails on a gate whose driver only a higher metal joins
step antenna_selftest make antenna-strict-selftest VARIANT=$variant

# Show that the cell class breakdown fails on a cell that no class takes
step cell_classes_selftest make cell-classes-selftest VARIANT=$variant

if [ "$variant" != final ]; then
    finish_step signoff_function_final
fi
finish_step signoff_function_eco1

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
