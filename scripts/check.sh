#!/usr/bin/env bash
# the project's test command: bench, mutants and coverage by sign-off, the flow
# through placement with its own checks, and the early sign-off on the placed design
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
names=()

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
        names+=("$name")
    fi
}

step model python3 model/check_model.py
step function signoff run signoff/fwd_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff-function
step place make place
step floorplan make check-floorplan
step early signoff run signoff/fwd_engine.toml --early build/flow/3_place.odb --out build/signoff-early

if [ ${#names[@]} -gt 0 ]; then
    echo "failed: ${names[*]}"
fi
echo "check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
