#!/bin/bash
# usage: lp_power.sh BUILD 'PLUSARGS' OUT
# Power of the routed database in BUILD at the slow corner, over one testbench run of its routed netlist.
set -o pipefail
here=$(dirname "$(readlink -f "$0")")

SIMULATOR=${SIMULATOR:-poppy}
LAYOUT=${LAYOUT:-laypnr}
EXTRACTOR=${EXTRACTOR:-openroad}
SIM_THREADS=${SIM_THREADS:-3}
LAYOUT_THREADS=${LAYOUT_THREADS:-4}

# simulate TOP LOG SAIF SCOPE ARGS...: zero-delay four-state run that writes the net activity of SCOPE to SAIF
simulate() {
    local top=$1 log=$2 saif=$3 scope=$4
    shift 4
    $SIMULATOR sim --top "$top" -nospecify --threads $SIM_THREADS --build-threads $SIM_THREADS \
        --activity "$saif" --activity-scope "$scope" "$@" > "$log" 2>&1
}

# layout_session SCRIPT LOG: one script in a fresh layout session
layout_session() {
    $LAYOUT -threads $LAYOUT_THREADS -no_splash -exit -log "$2" "$1" > /dev/null 2>&1
}

# extract_session SCRIPT LOG: extraction with the kit's rules in OpenROAD, on one thread beside the simulator
extract_session() {
    $EXTRACTOR -threads 1 -no_splash -exit "$1" > "$2" 2>&1
}
PROJECT=$(dirname "$here")

fail() {
    echo "lp_power.sh: FAIL: $*" >&2
    exit 1
}

if [ $# -ne 3 ]; then
    echo "usage: lp_power.sh BUILD 'PLUSARGS' OUT" >&2
    exit 2
fi
build=$(readlink -f "$1")
plusargs=$2
out=$(readlink -m "$3")

# kit, as the project's Makefile sets it
export PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
libraries=$PLATFORM_DIR/lib/NLDM
export TECH_LEF=$PLATFORM_DIR/lef/asap7_tech_1x_201209.lef
export CELL_LEFS=$(for vt in L R SL; do printf '%s ' $PLATFORM_DIR/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef; done)
export MACRO_LEFS="$PLATFORM_DIR/lef/fakeram7_256x32.lef $PLATFORM_DIR/lef/fakeram_256x64.lef"
export SLOW_LIBS="$(for vt in LVT RVT SLVT; do printf '%s ' \
    $libraries/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz $libraries/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $libraries/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz $libraries/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $libraries/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib; done)$libraries/fakeram7_256x32.lib $libraries/fakeram_256x64.lib"
export FUNC_SDC=${FUNC_SDC:-$PROJECT/constraints/lmu_1500/func.sdc}
LIMITS=${LIMITS:-$PROJECT/signoff/lmu_1500.limits.toml}
PERIOD_NS=${PERIOD_NS:-0.6666}
cell_models=$PLATFORM_DIR/verilog/stdcell
cell_groups="AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101"

# inputs
src=$build/src
inputs="$build/eco.odb $src/tb/lmu_tb.sv $src/rtl/lmu_pkg.sv $src/tests/models/fakeram7_256x32.sv
    $src/tests/models/fakeram_256x64.sv $TECH_LEF $CELL_LEFS $MACRO_LEFS $SLOW_LIBS $FUNC_SDC $LIMITS
    $PROJECT/scripts/write_netlist.tcl $PROJECT/flow/setup.tcl $PLATFORM_DIR/rcx_patterns.rules
    $PROJECT/scripts/power_report.tcl $PROJECT/scripts/power_parasitics.tcl $PROJECT/scripts/power_export_def.tcl"
for group in $cell_groups; do
    inputs="$inputs $cell_models/asap7sc7p5t_$group.v"
done
for file in $inputs; do
    [ -f "$file" ] || fail "missing input $file"
done
test_name=$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' <<< "$plusargs")
cases=$(sed -n 's/.*+cases=\([^ ]*\).*/\1/p' <<< "$plusargs")
[ -n "$test_name" ] || fail "no +test= in '$plusargs'"
[ -n "$cases" ] || fail "no +cases= in '$plusargs'"
# the bench lists give case folders from the project's root
case $cases in
    /*) ;;
    *) plusargs=${plusargs//+cases=$cases/+cases=$PROJECT/$cases}; cases=$PROJECT/$cases ;;
esac
[ -f "$cases/$test_name/ops.hex" ] || fail "missing input $cases/$test_name/ops.hex"
macro_power=$(python3 -c "import sys, tomllib
power = tomllib.load(open(sys.argv[1], 'rb')).get('power', {}).get('macro_mw', {})
print(' '.join(f'{master} {mw}' for master, mw in power.items()))" "$LIMITS") || fail "unreadable $LIMITS"
[ -n "$macro_power" ] || fail "no [power] macro_mw in $LIMITS"

mkdir -p "$out"/{database,parasitics,simulation,power,logs} || fail "cannot write $out"
times=$out/logs/times.txt
: > "$times"
step() {
    local name=$1 started=$2
    echo "$name $(( $(date +%s) - started )) s" >> "$times"
}
{
    echo "build $build"
    echo "plusargs $plusargs +period_ns=$PERIOD_NS"
    echo "started $(date -Is)"
} > "$out/logs/run.txt"

# database snapshot, its netlist and its DEF
started=$(date +%s)
cp "$build/eco.odb" "$out/database/eco.odb" || fail "cannot copy $build/eco.odb"
echo "database $(sha256sum "$out/database/eco.odb" | cut -c1-16) $(date -Is -r "$build/eco.odb")" >> "$out/logs/run.txt"
(cd "$PROJECT" && BUILD_DIR=$out/database layout_session scripts/write_netlist.tcl "$out/logs/write_netlist.log")
[ $? -eq 0 ] && [ -s "$out/database/route.v" ] || fail "netlist not written ($out/logs/write_netlist.log)"
EXPORT_DATABASE=$out/database/eco.odb EXPORT_DEF=$out/database/lmu.def \
    layout_session "$PROJECT/scripts/power_export_def.tcl" "$out/logs/export_def.log"
[ $? -eq 0 ] && [ -s "$out/database/lmu.def" ] || fail "DEF not written ($out/logs/export_def.log)"
step database $started

# parasitics, beside the simulation
(
    started=$(date +%s)
    PARASITICS_DEF=$out/database/lmu.def PARASITICS_SPEF=$out/parasitics/lmu.spef \
        extract_session "$PROJECT/scripts/power_parasitics.tcl" "$out/logs/parasitics.log"
    status=$?
    step parasitics $started
    exit $status
) &
extraction=$!

# activity
started=$(date +%s)
mkdir -p "$out/simulation/cells"
for flavour in L R SL; do
    for group in $cell_groups; do
        cat "$cell_models/asap7sc7p5t_$group.v"
    done | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$out/simulation/cells/asap7_$flavour.v"
done
saif=$out/simulation/activity.saif
rm -f "$saif"
(cd "$out/simulation" && simulate lmu_tb "$out/logs/simulation.log" "$saif" lmu_tb.dut \
    cells/asap7_L.v cells/asap7_R.v cells/asap7_SL.v \
    "$src/tests/models/fakeram7_256x32.sv" "$src/tests/models/fakeram_256x64.sv" "$src/rtl/lmu_pkg.sv" \
    "$out/database/route.v" "$src/tb/lmu_tb.sv" $plusargs +period_ns=$PERIOD_NS)
status=$?
step simulation $started
wait $extraction
extracted=$?
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$out/logs/simulation.log" || grep -q 'BENCH FAIL' "$out/logs/simulation.log"; then
    grep -h 'MISMATCH\|BENCH\|rror' "$out/logs/simulation.log" | head -5 >&2
    fail "simulation did not end in BENCH PASS (exit $status, $out/logs/simulation.log)"
fi
[ -s "$saif" ] || fail "no activity written ($out/logs/simulation.log)"
[ $extracted -eq 0 ] && grep -q 'PARASITICS DONE' "$out/logs/parasitics.log" \
    || fail "extraction failed ($out/logs/parasitics.log)"

# power
started=$(date +%s)
POWER_DATABASE=$out/database/eco.odb POWER_SPEF=$out/parasitics/lmu.spef POWER_ACTIVITY=$saif \
    POWER_SCOPE=lmu_tb/dut POWER_OUT=$out/power MACRO_POWER="$macro_power" \
    layout_session "$PROJECT/scripts/power_report.tcl" "$out/logs/power.log"
status=$?
step power $started
if [ $status -ne 0 ] || ! grep -q '^POWER DONE' "$out/logs/power.log"; then
    grep -h 'POWER FAIL\|Error' "$out/logs/power.log" | head -5 >&2
    fail "power session failed ($out/logs/power.log)"
fi
for figure in run_ns power_mw internal_mw switching_mw leakage_mw macro_mw sequential_mw combinational_mw clock_mw; do
    value=$(awk -v key=$figure '$1 == key { print $2 }' "$out/power/power.txt")
    [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no figure $figure in $out/power/power.txt"
done

grep -h "^$test_name: .*core cycles" "$out/logs/simulation.log" | head -1 > "$out/power/cycles.txt"
echo "finished $(date -Is)" >> "$out/logs/run.txt"
cat "$out/power/power.txt" "$out/power/cycles.txt" "$times"
