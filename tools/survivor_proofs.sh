#!/bin/sh
# Proof of one survivor assertion with SymbiYosys: tools/survivor_proofs.sh LABEL [PATCH]
# The slice is the top, with the controller's and host's rules of tools/survivor_rules/LABEL as
# assumptions. Exits 0 only when the assertion is proved; 1 on a counterexample, 2 for no answer,
# 3 and up when the run could not be made.
set -u

label=${1:?usage: tools/survivor_proofs.sh LABEL [PATCH]}
patch_file=${2:-}
root=$(realpath "$(dirname "$0")/..")
rules=$root/tools/survivor_rules
budget=${SURVIVOR_BUDGET_S:-900}
engine=${SURVIVOR_ENGINE:-abc pdr}

name=$label
if [ -n "$patch_file" ]; then
    if [ ! -f "$patch_file" ]; then
        echo "no patch $patch_file" >&2
        exit 4
    fi
    patch_file=$(realpath "$patch_file")
    name=$(basename "$patch_file" .patch)
fi
work=$root/build/mutant_proofs/survivors/$name
rm -rf "$work"
mkdir -p "$work"
cd "$work"

# RTL copy
cp -r "$root/rtl" rtl
if [ -n "$patch_file" ] && ! patch -s -p1 < "$patch_file"; then
    echo "$patch_file no longer applies to rtl/" >&2
    exit 4
fi
cp "$rules/models/clock_gate.sv" rtl/clock_gate.sv
cp "$rules/models/fakeram.sv" rtl/fakeram.sv
if ! python3 -B "$root/tools/survivor_formal.py" rtl "$label" "$rules/$label" > prepare.log 2>&1 \
        || ! python3 -B "$root/tools/survivor_formal.py" rtl "$label" "$rules/common" >> prepare.log 2>&1; then
    cat prepare.log >&2
    exit 4
fi

# Job
sources="rtl/snoop_pkg.sv"
for file in $(ls rtl/*.sv | sort); do
    [ "$file" = rtl/snoop_pkg.sv ] || sources="$sources $file"
done
{
    echo "[options]"
    echo "mode prove"
    echo "timeout $budget"
    echo
    echo "[engines]"
    echo "$engine"
    echo
    echo "[script]"
    echo "read_slang --no-implicit-memories --no-synthesis-define --top snoop_slice $(echo $sources | sed 's#rtl/##g')"
    echo "prep -top snoop_slice"
    echo "flatten"
    # Only the assertion's cone and the rules stay
    echo "delete -output snoop_slice"
    echo "opt_clean"
    echo "stat"
    echo
    echo "[files]"
    for file in $sources; do
        echo "$file"
    done
} > proof.sby

start=$(date +%s)
timeout -k 30 $(( budget + 120 )) sby -f proof.sby > proof.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' proof.log | tail -1)
echo "proof: $seconds s, sby exit $status, $verdict"

case $verdict in
    PASS)
        if [ $status -ne 0 ]; then
            echo "$name: sby exit $status with PASS"
            exit 5
        fi
        echo "$name: proved"
        exit 0 ;;
    FAIL)
        echo "$name: counterexample in $(ls "$work"/proof/engine_*/trace*.vcd 2>/dev/null | head -1)"
        exit 1 ;;
    UNKNOWN|TIMEOUT)
        echo "$name: no answer ($verdict)"
        exit 2 ;;
    *)
        echo "$name: the proof could not run (sby exit $status)"
        tail -20 proof.log
        exit 5 ;;
esac
