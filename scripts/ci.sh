#!/usr/bin/env bash
# ============================================================================
# ci.sh : checks run on every landing
# ============================================================================
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
names=()

step() {
    local name=$1
    shift
    echo "==== $name: $*"
    "$@" > "build/ci/$name.log" 2>&1
    verdict "$name" $?
}

verdict() {
    if [ "$2" -eq 0 ]; then
        passed=$((passed + 1))
        echo "---- $1 passed"
    else
        failed=$((failed + 1))
        names+=("$1")
        echo "---- $1 FAILED (last lines of build/ci/$1.log)"
        tail -n 30 "build/ci/$1.log"
    fi
}

# ---------------------------------------------------------------- model
step model python3 -m pytest -q tests/test_model.py

# ---------------------------------------------------------------- bench with the bound checks
step bench-checks make bench-checks

# ---------------------------------------------------------------- sign-off groups and the flow, side by side
# The flow takes 8 threads and the sign-off groups the rest of the machine.
echo "==== signoff-rtl: in the background beside the flow"
signoff run signoff/oahu_sfd.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_rtl \
    > build/ci/signoff-rtl.log 2>&1 &
rtl_job=$!
step flow make ci-flow RUN=ci
wait $rtl_job
verdict signoff-rtl $?

grep -h "^SIGNOFF\|FAIL\|OPEN" build/signoff/ci_rtl/report.txt 2>/dev/null | head -40
echo "failed steps: ${names[*]:-none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
