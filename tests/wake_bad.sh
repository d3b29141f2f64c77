#!/bin/sh
# The wake run on a copy of the RTL with the wake_beat_payload bug; passes only when the run fails
set -u
cd "$(dirname "$0")/.."
out=build/bench_wake_bad

if [ -z "${CHECK_SIMULATE:-}" ]; then
  echo "CHECK_SIMULATE names no simulator command"
  exit 1
fi
if [ ! -f "${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" ]; then
  echo "the kit's sequential cell models are missing under FLOW_HOME"
  exit 1
fi

rm -rf $out
mkdir -p $out
cp -r rtl $out/rtl
if ! patch -s -d $out -p1 < tests/cases/wake_beat_payload.patch; then
  echo "tests/cases/wake_beat_payload.patch no longer applies to rtl/"
  exit 1
fi
sed "s#^rtl/#$out/rtl/#" tb/files.f > $out/files.f
echo "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> $out/files.f

command=$(echo "$CHECK_SIMULATE" | sed "s#{files}#$out/files.f#; s#{top}#snoop_tb#")
$command +test=wake +period_ns=1 > $out/wake.log 2>&1

# The first error must come from a wake-up by a write-back beat
first=$(grep -m 1 "BENCH ERROR" $out/wake.log)
if grep -q "^BENCH FAIL" $out/wake.log && echo "$first" | grep -q "wake slice [0-7] by a write-back beat"; then
  echo "wake run fails on the broken copy: $first"
  exit 0
fi
echo "wake run did not fail on the broken copy as expected, see $out/wake.log"
exit 1
