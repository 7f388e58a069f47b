#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

open=0
openings=""

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
  elif grep -q "^${name//-/_} " signoff/pending; then
    echo "== $name: failed, listed in signoff/pending"
    open=$((open + 1))
    openings="$openings $name"
  else
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}

# reference model and its tables
step model python3 -m pytest -q model/test_model.py
step tables python3 model/gen_tables.py

# generated cases match their generator
step cases bash -c 'python3 tests/gen_cases.py > /dev/null && git diff --exit-code --stat -- tests/cases'

# The flows of releases 1.0 to 1.5 are left to their release runs, which rebuild their databases byte for byte.
# CI keeps every release's function and builds release 1.6's flow at full size.

# releases 1.0 to 1.3: lock, design, bench and coverage of each copy, the grade's unit tests and release 1.3's random
# starts (the mutants of releases 1.0 to 1.5 are left to their release runs)
step function signoff run signoff/lmu.toml --only lock,design,bench,coverage --out build/signoff-function -j 8
step offset-source make offset-source
step offset-function signoff run signoff/lmu_offset.toml --only lock,design,bench,coverage \
  --out build/signoff-offset-function -j 8
step grade-source make grade-source
step grade-function signoff run signoff/lmu_1500.toml --only lock,design,bench,coverage \
  --out build/signoff-grade-function -j 8
step grade-lane make grade-lane-test
step grade-capture make grade-capture-test
step status-source make status-source
step status-function signoff run signoff/lmu_1500_status.toml --only lock,design,bench,coverage \
  --out build/signoff-status-function -j 8
step status-random make status-random-starts

# release 1.4, the low-power re-implementation: its copy's function, its unit tests with the test that fails on
# survivor 6, and the proof of its RTL against release 1.3's
step lp-source make lp-source
step lp-function signoff run signoff/lmu_1500_lp.toml --only lock,design,bench,coverage \
  --out build/signoff-lp-function -j 8
step lp-random make lp-random-starts
step lp-lane make lp-lane-test
step lp-capture make lp-capture-test
step lp-gate make lp-gate-test
step lp-replica make lp-replica-test
step lp-replica-mutant make lp-replica-mutant
step lp-proof make lp-proof

# release 1.5, the compact outline: its copy equals release 1.4's (its flow is left to its release run)
step compact-source make compact-source
step compact-copy diff -r build/lmu_1500_lp/src build/lmu_1500_compact/src

# release 1.6, the wide capture banks: its copy's function with the mutants, which run beside the flow, its capture
# tests, then its flow through detailed routing and the ECO stage, its checks and its hand-off views against the
# committed ones
step wide-source make wide-source
step wide-unchanged make wide-unchanged
mkdir -p build/ci
signoff run signoff/lmu_1500_wide.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff-wide-function -j 6 > build/ci/wide-function.log 2>&1 &
wide_function=$!
step wide-capture make wide-capture-test
step wide-compare make wide-capture-compare
step wide-compare-mutants make wide-capture-compare-mutants
step wide-bench-cases make wide-follow-on-cases
step wide-bench-mutants make wide-bench-mutants
step wide-read-order make wide-read-order-proof
step wide-flow make wide
step wide-routed make wide-check-routed
step wide-slack make wide-check-slack
step wide-clocks make wide-clock-report
step wide-hold make wide-hold-share
step wide-floorplan make wide-check-floorplan
step wide-early make wide-early
step wide-equivalence make wide-equivalence
step wide-handoff make handoff
step wide-rebuilt signoff run signoff/lmu_1500_wide.toml --only rebuilt --out build/signoff-wide-rebuilt
wait $wide_function
wide_function_status=$?
tail -8 build/ci/wide-function.log
step wide-function test $wide_function_status -eq 0

if [ $failed -ne 0 ]; then
  echo "failed:$failures"
fi
if [ $open -ne 0 ]; then
  echo "open, listed in signoff/pending:$openings"
fi
echo "ci: $passed passed, $open open, $failed failed"
[ $failed -eq 0 ]
