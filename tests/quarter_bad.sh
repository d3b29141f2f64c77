#!/bin/sh
# The quarter run on a copy of the bench that leaves out every tenth frame's hit; passes only when
# the run fails on its rates
set -u
cd "$(dirname "$0")/.."
out=build/bench_quarter/bad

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
hit="        if (load_ready.size() > 0) begin"
if [ "$(grep -c -x -F "$hit" tb/snoop_tb.sv)" != 1 ]; then
  echo "the quarter traffic's hit line is no longer in tb/snoop_tb.sv"
  exit 1
fi
sed "s/^$hit\$/        if (load_ready.size() > 0 \&\& cycle % 80 != 0) begin/" tb/snoop_tb.sv > $out/snoop_tb.sv
if cmp -s tb/snoop_tb.sv $out/snoop_tb.sv; then
  echo "the edit left the bench unchanged"
  exit 1
fi
sed "s#^tb/snoop_tb.sv#$out/snoop_tb.sv#" tb/files.f > $out/files.f
echo "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> $out/files.f

command=$(echo "$CHECK_SIMULATE" | sed "s#{files}#$out/files.f#; s#{top}#snoop_tb#")
$command +test=quarter +period_ns=1 > $out/quarter.log 2>&1

first=$(grep -m 1 "BENCH ERROR" $out/quarter.log)
if grep -q "^BENCH FAIL" $out/quarter.log && echo "$first" | grep -q "quarter: .* must lie within 24% to 26%"; then
  echo "quarter run fails on the irregular copy: $first"
  exit 0
fi
echo "quarter run did not fail on the irregular copy as expected, see $out/quarter.log"
exit 1
