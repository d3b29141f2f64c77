#!/bin/sh
# Build the testbench once with Verilator and run every run; fails if any run fails or all take 40 s or more
# Usage: scripts/bench.sh [SOURCE_DIR], or BENCH_SOURCES=SOURCE_DIR; the default is the locked rtl/ and tb/
set -u
cd "$(dirname "$0")/.."
root=$(pwd)
src=${1:-${BENCH_SOURCES:-.}}
if [ "$src" = . ]; then
  out=build/bench
else
  out=build/bench/$(echo "$src" | sed 's#/*$##; s#^build/##; s#/#_#g')
fi
for file in tb/files.f tb/snoop_tb.sv rtl/snoop_responder.sv; do
  if [ ! -f "$src/$file" ]; then
    echo "no $file under $src"
    exit 1
  fi
done
rm -rf $out/obj $out/logs
mkdir -p $out/logs

# Model
(cd "$src" && verilator --cc --exe --main --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --top-module snoop_tb -f tb/files.f $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  -Mdir "$root/$out/obj" -o snoop_tb) > $out/build.log 2>&1 || { echo "bench build failed, see $out/build.log"; exit 1; }

# The runs' tasks are all inlined into one process, a coroutine of about 320,000 lines in a file of
# over 20 MB, and the compiler's optimizations do not finish on it in an hour. Files over 8 MB are
# compiled without optimization, like Verilator's slow files, and the engine and the RTL stay optimized.
: > $out/obj/bench_unoptimized.mk
for file in $(find $out/obj -maxdepth 1 -name '*.cpp' ! -name '*__Slow.cpp' -size +8M); do
  object=$(basename $file .cpp).o
  printf '%s: private OPT_FAST = $(OPT_SLOW)\n%s: private VK_PCH_I_FAST = $(VK_PCH_I_SLOW)\n%s: $(VK_PCH_H).slow.gch\n' \
    $object $object $object >> $out/obj/bench_unoptimized.mk
  echo "compiled without optimization: $object ($(wc -c < $file) bytes)" >> $out/build.log
done

# Compile, stopped after 20 minutes
timeout 1200 make -C $out/obj -f Vsnoop_tb.mk -f bench_unoptimized.mk -j ${BENCH_JOBS:-8} >> $out/build.log 2>&1 \
  || { echo "bench build failed or ran over 20 minutes, see $out/build.log"; exit 1; }

# Runs
failed=0
start=$(date +%s.%N)
for run in "+test=workload" "+test=latency" "+test=quarter" "+test=idle" "+test=resets" "+test=registers" \
           "+test=errors" "+test=backpressure +seed=3" "+test=mbist" "+test=directed" "+test=random +seed=1" "+test=random +seed=2" \
           "+test=wake"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  t0=$(date +%s.%N)
  $out/obj/snoop_tb $run +period_ns=1 > $out/logs/$name.log 2>&1
  status=$?
  t1=$(date +%s.%N)
  last=$(grep -v '^- ' $out/logs/$name.log | tail -1)
  if [ $status = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $out/logs/$name.log; then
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
