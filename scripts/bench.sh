#!/bin/sh
# Build the testbench once with Verilator and run every run; fails if any run fails or all take 40 s or more
set -u
cd "$(dirname "$0")/.."
out=build/bench
mkdir -p $out/logs
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module snoop_tb \
  -f tb/files.f $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  -Mdir $out/obj -j 8 -o snoop_tb > $out/build.log 2>&1 || { echo "bench build failed, see $out/build.log"; exit 1; }

failed=0
start=$(date +%s.%N)
for run in "+test=workload" "+test=latency" "+test=quarter" "+test=idle" "+test=resets" "+test=registers" \
           "+test=errors" "+test=backpressure +seed=3" "+test=mbist" "+test=directed" "+test=random +seed=1" "+test=random +seed=2" \
           "+test=wake"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  t0=$(date +%s.%N)
  $out/obj/snoop_tb $run +period_ns=1 > $out/logs/$name.log 2>&1
  t1=$(date +%s.%N)
  last=$(grep -v '^- ' $out/logs/$name.log | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $out/logs/$name.log; then
    result=pass
  else
    result=FAIL
    failed=1
  fi
  printf '%-28s %-5s %6.2f s  %s\n' "$name" "$result" "$(echo "$t1 - $t0" | bc)" "$(grep -h '^FIGURE' $out/logs/$name.log | grep -v cycles | tr '\n' ' ')"
done
total=$(echo "$(date +%s.%N) - $start" | bc)
printf 'all runs: %.1f s (budget 40 s)\n' "$total"
if [ "$(echo "$total >= 40" | bc)" = 1 ]; then
  echo "runs over the 40 s budget"
  failed=1
fi
exit $failed
