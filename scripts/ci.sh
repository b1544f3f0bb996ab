#!/usr/bin/env bash
# Ananas-TRG continuous integration

set -u -o pipefail
cd "$(dirname "$0")/.."

variant=${VARIANT:-base}
threads=${THREADS:-8}
out=build/ci/$variant
mkdir -p "$out"

passed=0
failed=0
failures=()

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

# Check the reference model and that the committed cases are its output
step model_checks python3 model/test_model.py
step model_cases python3 model/gen_cases.py --check

# Run the bench, coverage, mutants and the lock through sign-off
step signoff_function signoff_partial "$out/signoff_function" signoff/ananas_trg.toml \
    -D variant=$variant --only lock,design,bench,coverage,mutants -j "$threads" --out "$out/signoff_function"

# Upset the core's reset synchronizer during and between APB transfers
step reset_upset make reset-upset CHECKS_DIR="$out/checks"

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

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
