#!/bin/sh
# Sequential proof that a mutated slice equals the original from reset: tools/mutant_proofs.sh NAME
# Exits 0 only when eqcheck proves the two equal; 1 when they differ, 2 for no answer, 3 and up when
# the run could not be made.
set -u

name=${1:?usage: tools/mutant_proofs.sh NAME}
root=$(realpath "$(dirname "$0")/..")
patch_file=$root/tests/mutants/$name.patch
budget=${MUTANT_BUDGET_S:-900}
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM

if [ ! -f "$patch_file" ]; then
    echo "no mutant $patch_file" >&2
    exit 4
fi

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$root/build/mutant_proofs/$name"
work=$(realpath "$root/build/mutant_proofs/$name")
rm -rf "$work/rtl" "$work/synth" "$work/in" "$work"/*.json "$work"/*.log "$work"/*.vcd
cd "$work"

# Mutated RTL
cp -r "$root/rtl" rtl
if ! patch -s -p1 < "$patch_file"; then
    echo "$patch_file no longer applies to rtl/" >&2
    exit 4
fi
if diff -q -r "$root/rtl" rtl > /dev/null; then
    echo "$patch_file changes nothing" >&2
    exit 4
fi

# Mutated netlist
start=$(date +%s)
if ! gatesyn "$root/tools/synth.tcl" snoop_slice synth rtl > synth.log 2>&1 \
        || [ ! -s synth/snoop_slice.v ]; then
    tail -20 synth.log >&2
    exit 5
fi
echo "synthesis: $(( $(date +%s) - start )) s"

libs=""
for vt in RVT LVT SLVT; do
    libs="$libs $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
    libs="$libs $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
    libs="$libs $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
    libs="$libs $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
    libs="$libs $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
done
libs="$libs $nldm/fakeram7_64x256.lib $nldm/fakeram_32x46.lib"
lib_flags=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $lib"
done

# Reference from the original RTL
sources="$root/rtl/snoop_pkg.sv"
for file in $(ls "$root"/rtl/*.sv | sort); do
    [ "$file" = "$root/rtl/snoop_pkg.sv" ] || sources="$sources $file"
done
mkdir in
if ! gatesyn ref --top snoop_slice $lib_flags --remove-port scan_out \
        --findings in/ref.findings -o in/ref.v $sources > ref.log 2>&1; then
    tail -20 ref.log >&2
    exit 5
fi

# Netlist without the scan outputs
sed -e "1,/;/s/ scan_out,//" -e "s/^\( *\)output \(\[[0-9]*:0\] \)\{0,1\}scan_out;/\1wire \2scan_out;/" \
    synth/snoop_slice.v > in/snoop_slice.v
cp -r synth/hints in/hints

golden_x=free
if grep -E '^(x|z|undriven|full_case|parallel_case) ' in/ref.findings > /dev/null; then
    golden_x=dont_care
fi

# Job
# Both designs start from the same reset and are compared at every port from then on. The reset
# register samples rst_n behind the root clock gate, and the tables clear one edge later, so
# clk_en is held high. A stopped clock only repeats a state, which both designs do alike.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/snoop_slice.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'snoop_slice'"
    echo "verilog_design2_top: 'snoop_slice'"
    echo "liberty_files: [$(echo $libs | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
    echo "mode: reset"
    echo "registers: free"
    echo "reset: {rst_n: 0}"
    echo "reset_cycles: 4"
    echo "clock: ['clk']"
    echo "constants: {clk_en: 1, scan_en: 0, test_mode: 0, mbist_mode: 0}"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock_gates: as_enables"
    echo "hints: ['in/hints']"
    echo "threads: 4"
    echo "budget_wall_s: $budget"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
    echo "trace_vcd: 'difference.vcd'"
} > job.yaml

# A run past its budget by more than a margin is stopped and counts as no answer.
start=$(date +%s)
timeout -k 30 $(( budget + 300 )) eqcheck --config job.yaml > proof.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep Verdict proof.log
echo "proof: $seconds s, exit $status"

case $status in
    0) echo "$name: equivalent" ;;
    1) echo "$name: not equivalent (difference in $work/difference.vcd)" ;;
    2) echo "$name: no answer" ;;
    124|137) echo "$name: no answer (stopped after $seconds s)"; status=2 ;;
    *) echo "$name: the check could not run (exit $status)"; tail -20 proof.log ;;
esac
if [ $status -eq 0 ] && ! grep -q "Verdict: EQUIVALENT" proof.log; then
    echo "$name: exit 0 without an equivalent verdict"
    status=5
fi
exit $status
