#!/usr/bin/env bash
# The whole sign-off of a design's final layout, then the project's own scripts on the same database.
# The first argument names the configuration: lmu_1500_wide (release 1.6, release 1.5 with the capture buffers in
# 256x64 macros), lmu_1500_compact (release 1.5, the 1.5 GHz grade in a tenth less area), lmu_1500_lp (release 1.4, the 1.5 GHz grade re-implemented for power), lmu_1500_status (release 1.3, the metal-only ECO on the 1.5 GHz grade's database), lmu_1500 (release 1.2,
# the 1.5 GHz grade), lmu_offset (release 1.1, the ECO on release 1.0's database) or lmu (release 1.0). Further
# arguments are passed to the sign-off command (--record, --release). Prints one line per step; exit 1 if any fails.
set -u
cd "$(dirname "$0")/.."

design=${1:-lmu_1500_wide}
shift || true
case $design in
  lmu) build=build/lmu; prefix="" ;;
  lmu_offset) build=build/lmu_offset; prefix="offset-" ;;
  lmu_1500) build=build/lmu_1500; prefix="grade-" ;;
  lmu_1500_status) build=build/lmu_1500_status; prefix="status-" ;;
  lmu_1500_lp) build=build/lmu_1500_lp; prefix="lp-" ;;
  lmu_1500_compact) build=build/lmu_1500_compact; prefix="compact-" ;;
  lmu_1500_wide) build=build/lmu_1500_wide; prefix="wide-" ;;
  *) echo "signoff: unknown configuration $design"; exit 1 ;;
esac

logs=$build/logs/signoff
mkdir -p "$logs"
failed=""

# A step whose name has a row in signoff/pending (with '-' as '_') is open, not failed, when it fails.
open=""
step() {
  local name=$1
  shift
  local log=$logs/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    status=pass
  elif grep -q "^${prefix//-/_}${name//-/_} " signoff/pending; then
    status=open
    open="$open $name"
  else
    status=FAIL
    failed="$failed $name"
  fi
  printf '%-4s %-14s %5d s  %s\n' "$status" "$name" $((SECONDS - start)) "$(summary "$name" "$log")"
}

# the line of each log that carries the result
summary() {
  case $1 in
    signoff) grep -E '^SIGNOFF ' "$2" | tail -1 ;;
    scan-shift) grep -E 'cycles shifted|^SCAN SHIFT' "$2" | tr '\n' ' ' ;;
    xprop) grep -E '^xprop ' "$2" | tr '\n' ' ' ;;
    equivalence) grep -E 'Verdict' "$2" | tail -1 ;;
    hold-share) grep -E '^hold buffers' "$2" | tail -1 ;;
    clock-report) grep -E '^(clock plan|pass skew_table|FAIL)' "$2" | tr '\n' ' ' ;;
    floorplan) grep -E '^(PASS|FAIL)' "$2" | tr '\n' ' ' ;;
    slack) grep -E '^(FAIL|check_slack)' "$2" | tr '\n' ' ' ;;
    layout)
      case $design in
        lmu_offset) echo "$(cat $build/reports/eco_rounds.txt); ECO: $(tail -1 $build/reports/eco.txt)" ;;
        lmu_1500_status) echo "ECO: $(head -2 $build/reports/eco_status_plan.txt | tr '\n' ' ')" ;;
        *) echo "routed: $(head -1 $build/reports/route.txt); ECO: $(tail -1 $build/reports/eco.txt)" ;;
      esac ;;
    proof) grep -E '^(Verdict|pass|FAIL)' "$2" | tail -1 ;;
    power) grep -E '^(pass|FAIL|power) ' "$2" | tr '\n' ' ' ;;
    paths|masks) grep -E '^(pass|FAIL)' "$2" | tr '\n' ' ' ;;
    random-starts) grep -cE '^pass ' "$2" | sed 's/$/ runs passed/' ;;
    frozen-table) grep -E '^(pass|FAIL)' "$2" | tr '\n' ' ' ;;
    views) echo "LEF and Liberty of the final database in $build/handoff" ;;
    routed) grep -E '^(FAIL|check_routed)' "$2" | tr '\n' ' ' ;;
    lane-test) grep -E '^LANE ' "$2" | tail -1 ;;
    gate-test) grep -E '^(cycles|GATE) ' "$2" | tr '\n' ' ' ;;
    capture-test) grep -E '^CAPTURE ' "$2" | tail -1 ;;
    capture-compare) grep -E '^CAPTURE COMPARE ' "$2" | tail -1 ;;
    compare-mutants) grep -cE '^pass mutant' "$2" | sed 's/$/ spoiled copies fail the capture compare test/' ;;
    survivor-19) grep -E '^CAPTURE ' "$2" | sed 's/$/ on survivor 19, as required/' ;;
    bench-cases) grep -E 'follow-on cases' "$2" | tail -1 ;;
    bench-mutants) grep -cE '^pass survivor' "$2" | sed 's/$/ spoiled copies fail the follow-on runs/' ;;
    read-order) grep -E '^read order' "$2" | tail -1 ;;
    replica-test) grep -E '^REPLICA ' "$2" | tail -1 ;;
    source) grep -E 'sources equal' "$2" | tail -1 ;;
    replica-mutant) grep -E '^[0-9]+ port mismatches' "$2" | sed 's/$/, so the test fails on survivor 6/' ;;
    *) tail -1 "$2" ;;
  esac
}

# layout to GDS, the ECO stages included
case $design in
  lmu) step layout make gds ;;
  lmu_offset) step layout make offset ;;
  lmu_1500) step layout make grade ;;
  lmu_1500_status) step layout make status ;;
  lmu_1500_lp)
    # release 1.3's layout is the start of the frozen footprint check; the sources first, then both layouts
    step layout bash -c 'make --no-print-directory status-source && make --no-print-directory -j 2 lp status' ;;
  lmu_1500_compact)
    # release 1.4's layout is the start of the frozen pin order check. The sources come first and one make builds
    # both layouts, so that no two makes write the same source stamps.
    step layout bash -c 'make --no-print-directory status-source && make --no-print-directory lp-source &&
      make --no-print-directory compact-source && make --no-print-directory -j 2 lp-gds compact-gds' ;;
  lmu_1500_wide)
    # release 1.5's layout is the start of the frozen outline and pins check
    step layout bash -c 'make --no-print-directory status-source && make --no-print-directory lp-source &&
      make --no-print-directory compact-source && make --no-print-directory wide-source &&
      make --no-print-directory -j 2 compact-gds wide-gds' ;;
esac
if [ -n "$failed" ]; then
  echo "signoff: the layout did not build ($logs/layout.log)"
  exit 1
fi

# the abstracts that sign-off's rebuilt check compares with the committed ones
case $design in
  lmu) step views make build/lmu/handoff/lmu.lef build/lmu/handoff/lmu_ss.lib build/lmu/handoff/lmu_ff.lib ;;
  lmu_offset)
    step frozen-table make offset-frozen-check
    step views make offset-abstracts ;;
  lmu_1500) step views make grade-abstracts ;;
  lmu_1500_status) step views make status-abstracts ;;
  lmu_1500_lp) step views make lp-abstracts ;;
  lmu_1500_compact) step views make compact-abstracts ;;
  lmu_1500_wide) step views make wide-abstracts ;;
esac

# only SIGNOFF PASS passes; an open item ends the run as SIGNOFF OPEN with exit 0
step signoff bash -c 'signoff run signoff/'"$design"'.toml -j 8 "$@" && grep -q "^SIGNOFF PASS" '"$logs"'/signoff.log' _ "$@"
step routed make ${prefix}check-routed
step slack make ${prefix}check-slack
step clock-report make ${prefix}clock-report
step hold-share make ${prefix}hold-share
step floorplan make ${prefix}check-floorplan
step scan-shift make ${prefix}scan-shift
step xprop make ${prefix}xprop
step equivalence make ${prefix}equivalence
if [ "$design" = lmu_1500_status ]; then
  step paths make status-paths
  step masks make status-gds-layers
  step random-starts make status-random-starts
fi
if [ "$design" = lmu_1500_lp ]; then
  step proof make lp-proof
  step gate-test make lp-gate-test
  step random-starts make lp-random-starts
  step power make lp-power
  step lane-test make lp-lane-test
  step capture-test make lp-capture-test
  step replica-test make lp-replica-test
  step replica-mutant make lp-replica-mutant
fi
if [ "$design" = lmu_1500_compact ]; then
  # The RTL is release 1.4's: its unit tests and random starts run on release 1.4's copy, which must equal this one.
  step source bash -c 'diff -r build/lmu_1500_lp/src build/lmu_1500_compact/src &&
    echo "the sources equal the patched copy of release 1.4"'
  step gate-test make lp-gate-test
  step random-starts make lp-random-starts
  step lane-test make lp-lane-test
  step capture-test make lp-capture-test
  step replica-test make lp-replica-test
  step replica-mutant make lp-replica-mutant
fi
if [ "$design" = lmu_1500_wide ]; then
  # The units outside the capture unit are release 1.4's: their tests run on release 1.4's copy, which must equal
  # this one outside lmu_capture.sv.
  step source make wide-unchanged
  step gate-test make lp-gate-test
  step random-starts make wide-random-starts
  step lane-test make lp-lane-test
  step capture-test make wide-capture-test
  step capture-compare make wide-capture-compare
  step compare-mutants make wide-capture-compare-mutants
  step survivor-19 make wide-survivor-19
  step bench-cases make wide-follow-on-cases
  step bench-mutants make wide-bench-mutants
  step read-order make wide-read-order-proof
  step replica-test make lp-replica-test
  step replica-mutant make lp-replica-mutant
fi
if [ "$design" = lmu_1500 ] || [ "$design" = lmu_1500_status ]; then
  step lane-test make grade-lane-test
  step capture-test make grade-capture-test
fi

if [ -n "$failed" ]; then
  echo "signoff: FAIL ($failed )"
  exit 1
fi
if [ -n "$open" ]; then
  echo "signoff: open ($open ), each listed in signoff/pending; not signed off"
  exit 0
fi
echo "signoff: pass"
