#!/usr/bin/env bash
# Runs the landing checks in order and counts them; any failure fails the run.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD:-build}
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: passed"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED"
    fi
}

# A signoff run passes on PARTIAL, since --only and --early leave checks out
signoff_step() {
    local out=$1
    shift
    signoff run signoff/dfb.toml "$@" --out "$out" | tee "$out.log"
    local status=${PIPESTATUS[0]}
    [ "$status" -eq 0 ] && grep -q "^SIGNOFF PARTIAL\|^SIGNOFF PASS" "$out.log"
}

mkdir -p "$build"
step model /usr/bin/python3 -m pytest -q model/test_model.py
step scripts /usr/bin/python3 -m pytest -q tests/scripts
step function signoff_step "$build/signoff-ci" --only lock,design,bench,mutants,coverage
step xcheck make --no-print-directory xcheck
step place make --no-print-directory ci-place
step early signoff_step "$build/signoff-early" --early "$build/place/global.odb"

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
