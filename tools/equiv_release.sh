#!/bin/sh
# Register by register equivalence of the slice's RTL with a release's: tools/equiv_release.sh BASE WORK_DIR [RTL_DIR]
# Exits 0 when every step is proved, 1 when the two differ, 2 for no answer, 3 when a netlist
# differs from its own RTL, and 4 when a step could not run.
set -u

usage="usage: tools/equiv_release.sh BASE WORK_DIR [RTL_DIR]"
base=${1:?$usage}
root=$(realpath "$(dirname "$0")/..")
rtl=$(realpath "${3:-$root/rtl}")
budget=${EQUIV_BUDGET_S:-3600}
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "${2:?$usage}"
work=$(realpath "$2")
cd "$work"
rm -rf release new in paired reset
mkdir -p release new in/release in/new paired reset

# Release RTL, with RELEASE_PATCH applied exactly when it is given
git -C "$root" archive "$base" rtl | tar -x -C release
if [ ! -f release/rtl/snoop_slice.sv ]; then
    echo "no rtl/snoop_slice.sv at $base" >&2
    exit 4
fi
if [ -n "${RELEASE_PATCH:-}" ]; then
    if ! patch -d release -p1 --fuzz=0 --no-backup-if-mismatch < "$root/$RELEASE_PATCH" > release/patch.log 2>&1 \
            || grep -q "offset\|fuzz" release/patch.log; then
        cat release/patch.log >&2
        exit 4
    fi
    echo "release RTL patched with $RELEASE_PATCH"
fi

# Netlists
# Both are built without inferred clock gates, so that every enable stays a multiplexer as in the
# RTL. A gate's latch pairs with no register by name.
for side in release new; do
    if [ $side = release ]; then
        source_dir=release/rtl
    else
        source_dir=$rtl
    fi
    start=$(date +%s)
    if ! SYNTH_CLOCK_GATING=off gatesyn "$root/tools/synth.tcl" snoop_slice $side/synth "$source_dir" \
            > $side/synth.log 2>&1 || [ ! -s $side/synth/snoop_slice.v ]; then
        tail -20 $side/synth.log >&2
        exit 4
    fi
    echo "synthesis of the $side RTL: $(( $(date +%s) - start )) s"
    cp $side/synth/snoop_slice.v in/$side/snoop_slice.v
done

libs=""
for vt in RVT LVT SLVT; do
    libs="$libs $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
    libs="$libs $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    libs="$libs $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
    libs="$libs $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    libs="$libs $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
libs="$libs $nldm/fakeram7_64x256.lib $nldm/fakeram_32x46.lib"

# Job of one comparison, written to its own folder with the keys given
write_job() {
    {
        echo "input_paths:"
        echo "  - ['in/release/snoop_slice.v']"
        echo "  - ['in/new/snoop_slice.v']"
        echo "verilog_design1_top: 'snoop_slice'"
        echo "verilog_design2_top: 'snoop_slice'"
        echo "liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
        echo "clock: ['clk']"
        echo "clock_gates: as_enables"
        echo "threads: 4"
        echo "budget_wall_s: $budget"
        echo "report_json: '$1/report.json'"
        echo "log_file: '$1/eqcheck.log'"
        echo "trace_vcd: '$1/difference.vcd'"
        shift
        for line in "$@"; do
            echo "$line"
        done
    } > $1/job.yaml
}

# A run past its budget by more than a margin is stopped and counts as no answer.
prove() {
    start=$(date +%s)
    timeout -k 30 $(( budget + 300 )) eqcheck --config $1/job.yaml > $1/proof.log 2>&1
    status=$?
    grep Verdict $1/proof.log
    echo "$2: $(( $(date +%s) - start )) s, exit $status"
    case $status in
        124|137) return 2 ;;
        0) grep -q "Verdict: EQUIVALENT" $1/proof.log || return 4 ;;
    esac
    return $status
}

# Release against new, register by register
# Every flop pairs with the flop of the same name, and their next states must agree in every
# state, not only in those that the reset reaches.
write_job paired "mode: strict" "registers: paired" "controls: plain" "constants: {scan_en: 0, test_mode: 0}"
prove paired "release $base against the new RTL, register by register"
status=$?

# The paired job answers a difference with no answer, as it finds no run from a known state that
# shows it. A run from reset then tells a real difference from one in states that are never
# reached. The reset register samples rst_n behind the root clock gate, so clk_en is held high.
if [ $status -eq 2 ]; then
    write_job reset "mode: reset" "registers: free" "reset: {rst_n: 0}" "reset_cycles: 4" \
        "constants: {clk_en: 1, scan_en: 0, test_mode: 0, mbist_mode: 0}"
    prove reset "release $base against the new RTL, from reset"
    case $? in
        0) echo "release $base and the new RTL: the registers differ in states that the reset does not reach"; exit 2 ;;
        1) status=1; echo "difference in $work/reset/difference.vcd" ;;
        2) exit 2 ;;
        *) tail -20 reset/proof.log; exit 4 ;;
    esac
fi
case $status in
    0) ;;
    1) echo "release $base and the new RTL: not equivalent"; exit 1 ;;
    *) tail -20 paired/proof.log; exit 4 ;;
esac

# Each netlist against its own RTL
result=0
for side in release new; do
    if [ $side = release ]; then
        source_dir=$work/release/rtl
    else
        source_dir=$rtl
    fi
    start=$(date +%s)
    EQUIV_BUDGET_S=$budget "$root/tools/equiv.sh" snoop_slice $side/synth/snoop_slice.v $side/synth/hints \
        $side/equiv "$source_dir" > $side/equiv.log 2>&1
    status=$?
    grep Verdict $side/equiv.log
    echo "$side netlist against its RTL: $(( $(date +%s) - start )) s, exit $status"
    case $status in
        0) ;;
        1) [ $result -ne 0 ] || result=3 ;;
        2) [ $result -ne 0 ] || result=2 ;;
        *) tail -20 $side/equiv.log; [ $result -ne 0 ] || result=4 ;;
    esac
done

if [ $result -eq 0 ]; then
    echo "release $base and the new RTL: equivalent, register by register"
fi
exit $result
