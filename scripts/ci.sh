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
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "---- $name passed"
    else
        failed=$((failed + 1))
        names+=("$name")
        echo "---- $name FAILED (last lines of build/ci/$name.log)"
        tail -n 30 "build/ci/$name.log"
    fi
}

# ---------------------------------------------------------------- model
step model python3 -m pytest -q tests/test_model.py

# ---------------------------------------------------------------- sign-off groups on the sources
step signoff-rtl signoff run signoff/oahu_sfd.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_rtl

# ---------------------------------------------------------------- flow through global placement
step flow make ci-flow RUN=ci

grep -h "^SIGNOFF\|FAIL\|OPEN" build/signoff/ci_rtl/report.txt 2>/dev/null | head -40
echo "failed steps: ${names[*]:-none}"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
