#!/bin/bash
# usage: lp_proof.sh STATUS_SRC LP_SRC WORK_DIR
# The low-power RTL against release 1.3's RTL, each SRAM clock gate taken as the chip enable that it stands for
# (specification, Low-power implementation). Prints one verdict line; exit 0 only on EQUIVALENT.
set -u -o pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 STATUS_SRC LP_SRC WORK_DIR" >&2
    exit 64
fi

here=$(dirname "$(realpath "$0")")
project=$(dirname "$here")
status_source=$(realpath "$1")
lp_source=$(realpath "$2")
mkdir -p "$3" || exit 64
work=$(realpath "$3")

threads=${PROOF_THREADS:-4}
budget=${PROOF_BUDGET_S:-1800}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
sdc=${PROOF_SDC:-$project/constraints/lmu_1500/func.sdc}

# slow corner, as SLOW_LIBS of the project's Makefile
library_dir=$platform/lib/NLDM
libraries=""
for vt in LVT RVT SLVT; do
    libraries+=" $library_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
    libraries+=" $library_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    libraries+=" $library_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
    libraries+=" $library_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    libraries+=" $library_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
libraries+=" $library_dir/fakeram7_256x32.lib $library_dir/fakeram_256x64.lib"
libraries=${libraries# }
library_list=$(echo $libraries | sed 's/ /, /g')

# the x findings that golden_x: dont_care rests on, as read for the 1.5 GHz grade
expected_x_findings='x Const in lmu
x Index in lmu
lmu_leading_edge.sv:693: this read of pairs_valid can pass the end of [5:0]'

step_start=0
step() { step_start=$(date +%s); echo "== $1"; }
step_done() { echo "   $(( $(date +%s) - step_start )) s"; }
refuse() { echo "Verdict: REFUSED: $1"; exit 4; }

rtl_files() {
    python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f.split("/")[-1] for f in json.load(open(sys.argv[1]))["files"]))' \
        "$1" "$2"
}

x_findings() {
    { grep -E '^(x|z|undriven|full_case|parallel_case) ' "$1"
      sed -n 's/.*\/\([a-z_0-9]*\.sv:[0-9]*: this read of .* can pass the end of [^ ]*\): .*/\1/p' "$1"; }
}

# job NAME GOLDEN CANDIDATE KEY: writes job_NAME.yaml, runs it, prints its verdict and returns its exit code
job() {
    sed -e "s|@NAME@|$1|g" -e "s|@GOLDEN@|$2|g" -e "s|@CANDIDATE@|$3|g" -e "s|@CANDIDATE_KEY@|$4|" \
        -e "s|@LIBS@|$library_list|" -e "s|@THREADS@|$threads|" -e "s|@BUDGET@|$budget|" \
        "$here/lp_proof_job.yaml.in" > job_$1.yaml
    eqcheck --config job_$1.yaml > run_$1.log 2>&1
    local status=$?
    echo "   $(grep -h 'Verdict' run_$1.log | tail -1 | sed 's/.*Verdict/Verdict/')"
    grep -h 'diagnosis: points that differ' run_$1.log | sed 's/.*diagnosis: /   /' | cut -c1-300
    return $status
}

# localizes a failed proof: registers paired by name, so the first pin that differs is named
localize() {
    sed -e 's/^mode: replace/mode: strict\nregisters: paired/' -e 's/^golden_x: dont_care/golden_x: free/' \
        -e "s/_$1\./_$1_paired./" job_$1.yaml > job_$1_paired.yaml
    eqcheck --config job_$1_paired.yaml > run_$1_paired.log 2>&1
    echo "   register by register: $(grep -h 'Verdict' run_$1_paired.log | tail -1 | sed 's/.*Verdict/Verdict/')"
}

finish() {
    case $1 in
        0) echo "Verdict: EQUIVALENT: the low-power rtl, with its SRAM clock gates as chip enables, matches release 1.3's rtl" ;;
        1) echo "Verdict: NOT EQUIVALENT: $2 (logs in $work)" ;;
        *) echo "Verdict: NO ANSWER (exit $1): $2 (logs in $work)" ;;
    esac
    exit $1
}

rm -rf "$work/inputs" "$work/rtl_ungated" "$work/synth"
mkdir -p "$work/inputs" "$work/synth"
cd "$work" || exit 1

{
    echo "status source: $status_source"
    echo "low-power source: $lp_source"
    (cd "$status_source/rtl" && sha256sum *.sv) | sed 's/^/status /'
    (cd "$lp_source/rtl" && sha256sum *.sv) | sed 's/^/lp /'
} > sources.txt

# proof copy of the low-power rtl
step "clock gates of the SRAM macros to chip enables"
python3 "$project/scripts/ungate_macro_clocks.py" "$lp_source/rtl" "$work/rtl_ungated" | tee transform.log || refuse "transform"
step_done

# references
step "references"
status_files=$(rtl_files "$status_source/design.json" "$status_source/rtl")
ungated_files=$(rtl_files "$lp_source/design.json" "$work/rtl_ungated")
library_options=$(for library in $libraries; do printf -- ' --lib %s' "$library"; done)
gatesyn ref --top lmu $library_options --findings findings_status.txt -o inputs/status.v \
    -I "$status_source/rtl" $status_files > reference_status.log 2>&1 || refuse "reference of release 1.3, see reference_status.log"
gatesyn ref --top lmu $library_options --findings findings_lp_ungated.txt -o inputs/lp_ungated.v \
    -I "$work/rtl_ungated" $ungated_files > reference_lp_ungated.log 2>&1 || refuse "reference of the proof copy, see reference_lp_ungated.log"
for design in status lp_ungated; do
    if ! diff <(printf '%s\n' "$expected_x_findings") <(x_findings findings_$design.txt) > x_findings_$design.diff; then
        cat x_findings_$design.diff
        refuse "the x findings of $design differ from those read for golden_x: dont_care"
    fi
done
step_done

# The checker takes no reference as the candidate, so the proof copy's reference is lowered to one-bit gates as it
# stands. Its x constants become 0 in one copy and 1 in the other, values that dont_care lets the golden's x take.
read_libraries=$(for library in $libraries; do printf 'read_liberty -lib %s; ' "$library"; done)
for fill in zero one; do
    step "proof copy in one-bit gates, x as $fill"
    yosys -q -l lower_$fill.log -p "$read_libraries read_verilog -sv -icells inputs/lp_ungated.v; hierarchy -top lmu;
        techmap; setundef -$fill; setattr -set keep 1 t:\$_DFF_*; opt_clean;
        write_verilog -noattr -noexpr inputs/lp_ungated_gates_$fill.v" > /dev/null 2>&1 || refuse "lowering, see lower_$fill.log"
    step_done

    step "proof: release 1.3 rtl against the proof copy in gates, x as $fill"
    job rtl_$fill status lp_ungated_gates_$fill "fine_cells: both"
    status=$?
    step_done
    if [ $status -ne 0 ]; then
        [ $status -eq 2 ] && localize rtl_$fill
        finish $status "the proof copy does not match release 1.3's rtl"
    fi
done

# the same through the flow's synthesis, with its stages as hints
step "synthesis of the proof copy"
PROOF_THREADS=$threads PROOF_LIBS="$libraries" PROOF_RTL="$work/rtl_ungated" PROOF_FILES="$ungated_files" \
PROOF_SDC="$sdc" PROOF_STAGES="$work/inputs/stages" PROOF_REPORTS="$work/synth" PROOF_NETLIST="$work/inputs/netlist.v" \
    gatesyn "$here/lp_proof_synth.tcl" > synth/synth.log 2>&1 || refuse "synthesis, see synth/synth.log"
grep -h '\[FLOW-040\]' synth/synth.log | sed 's/^/   /'
step_done

for golden in status lp_ungated; do
    step "proof: $golden rtl against the netlist"
    job netlist_$golden $golden netlist "hints: ['inputs/stages']"
    status=$?
    step_done
    [ $status -eq 0 ] || finish $status "the netlist of the proof copy does not match the $golden rtl"
done

finish 0
