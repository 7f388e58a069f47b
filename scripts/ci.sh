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

# release 1.0's function: lock, design, bench and coverage (its mutants run in its own sign-off)
step function signoff run signoff/lmu.toml --only lock,design,bench,coverage --out build/signoff-function -j 8

# the flow at full size through detailed routing and the ECO stage, its checks and the early sign-off run
step flow make eco
step routed make check-routed
step slack make check-slack
step clocks make clock-report
step equivalence make equivalence
step hold make hold-share
step floorplan make check-floorplan
step early make early

# release 1.0's hand-off views read back, and its committed abstracts against the rebuilt ones
step handoff make handoff-release-1.0
step rebuilt signoff run signoff/lmu.toml --only rebuilt --out build/signoff-rebuilt

# release 1.1: the patched copy's function (mutants as for release 1.0), then the ECO on release 1.0's database
# and its checks
step offset-source make offset-source
step offset-function signoff run signoff/lmu_offset.toml --only lock,design,bench,coverage \
  --out build/signoff-offset-function -j 8
step offset-flow make offset
step offset-frozen make offset-frozen-check
step offset-routed make offset-check-routed
step offset-slack make offset-check-slack
step offset-handoff make handoff-release-1.1
step offset-rebuilt signoff run signoff/lmu_offset.toml --only rebuilt --out build/signoff-offset-rebuilt

# release 1.2, the 1.5 GHz grade: its copy's function (mutants run on release 1.3's copy below) and unit tests,
# then its flow through the ECO stage, its checks, the early run, and its hand-off views against the committed
# ones
step grade-source make grade-source
step grade-function signoff run signoff/lmu_1500.toml --only lock,design,bench,coverage \
  --out build/signoff-grade-function -j 8
step grade-lane make grade-lane-test
step grade-capture make grade-capture-test
step grade-flow make grade
step grade-routed make grade-check-routed
step grade-slack make grade-check-slack
step grade-clocks make grade-clock-report
step grade-hold make grade-hold-share
step grade-floorplan make grade-check-floorplan
step grade-early make grade-early
step grade-equivalence make grade-equivalence
step grade-handoff make handoff-release-1.2
step grade-rebuilt signoff run signoff/lmu_1500.toml --only rebuilt --out build/signoff-grade-rebuilt

# release 1.3: the patched copy's function with its mutants and random starts, then the metal-only ECO on the
# grade's database, its masks and frozen layers, its routed checks and new paths, the proof, and its hand-off
# views against the committed ones
step status-source make status-source
step status-function signoff run signoff/lmu_1500_status.toml --only lock,design,bench,coverage,mutants \
  --out build/signoff-status-function -j 8
step status-random make status-random-starts
step status-flow make status
step status-masks make status-gds-layers
step status-frozen signoff run signoff/lmu_1500_status.toml --only frozen --out build/signoff-status-frozen
step status-routed make status-check-routed
step status-slack make status-check-slack
step status-paths make status-paths
step status-floorplan make status-check-floorplan
step status-equivalence make status-equivalence
step status-handoff make handoff
step status-rebuilt signoff run signoff/lmu_1500_status.toml --only rebuilt --out build/signoff-status-rebuilt

if [ $failed -ne 0 ]; then
  echo "failed:$failures"
fi
if [ $open -ne 0 ]; then
  echo "open, listed in signoff/pending:$openings"
fi
echo "ci: $passed passed, $open open, $failed failed"
[ $failed -eq 0 ]
