#!/bin/sh
# Runs the protocol models; --wide runs the pipeline model with a third snoop, --broken shows that
# each patched model in tests/cases and each broken copy of the pipeline model below fails.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${MODEL_BUILD:-$root/build/model}
threads=4
limit=300
models="messages pipeline"

mode=check
case "${1:-}" in
  "") ;;
  --wide) mode=wide ;;
  --broken) mode=broken ;;
  *) echo "usage: $0 [--wide | --broken]" >&2; exit 2 ;;
esac

for tool in rumur cc timeout patch awk sed diff; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool is not installed (apt package rumur, a C compiler, coreutils, patch, awk, sed, diffutils)" >&2
    exit 1
  fi
done
mkdir -p "$build" || exit 1

# The verifier prints every state of a trace; keep the fired rules, one line per clock edge.
show_trace() {
  awk '
    BEGIN { snoop = "NoSnoop"; go = "NoGo" }
    /^The following is the error trace/ { getline; getline; print "  error:" $0; next }
    /^Rule "host drives its channels"/ {
      snoop = $0; sub(/.*newSnoop: /, "", snoop); sub(/,.*/, "", snoop)
      go = $0; sub(/.*newGo: /, "", go); sub(/ fired.*/, "", go)
      next
    }
    /^Rule "clock"/ {
      cycle++
      request = $0; sub(/.*newRequest: /, "", request); sub(/,.*/, "", request)
      grant = ($0 ~ /grant: true/) ? ", data granted" : ""
      printf "  cycle %d: %s, %s, %s%s\n", cycle, snoop, go, request, grant
      snoop = "NoSnoop"
      go = "NoGo"
      next
    }
    /^Rule / { line = $0; sub(/^Rule /, "", line); sub(/ fired\.$/, "", line); print "  " line }
  ' "$1"
}

# check NAME SOURCE: build and run one model, print its figures, return 0 when no error was found
check() {
  name=$1
  source=$2
  work=$build/$name
  log=$build/$name.log
  rm -rf "$work"
  mkdir -p "$work"

  if ! rumur --threads "$threads" --output "$work/$name.c" "$source" >"$work/rumur.log" 2>&1; then
    echo "$name: rumur could not generate the verifier" >&2
    cat "$work/rumur.log" >&2
    return 2
  fi
  if ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >"$work/cc.log" 2>&1; then
    echo "$name: the verifier does not compile" >&2
    cat "$work/cc.log" >&2
    return 2
  fi

  start=$(date +%s)
  timeout "$limit" "$work/$name" >"$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))

  figures=$(awk '/State Space Explored:/ { getline; getline; print; exit }' "$log" | sed -e 's/^[[:space:]]*//' -e 's/\.$//')
  if [ "$status" -eq 124 ]; then
    echo "$name: timed out after $limit s" >&2
    return 2
  fi
  if [ "$status" -eq 0 ] && grep -q "No error found" "$log" && [ -n "$figures" ]; then
    echo "$name: no error, $figures (wall clock $seconds s, $threads threads)"
    return 0
  fi
  if [ "$status" -eq 1 ] && grep -q "error(s) found" "$log"; then
    echo "$name: error found, $figures"
    show_trace "$log"
    grep -h "not hit" "$log" | sed 's/^[[:space:]]*/  /'
    return 1
  fi
  echo "$name: verifier ended with status $status and no result, see $log" >&2
  return 2
}

# derive NAME CHANGES SED-ARGS...: a copy of the pipeline model edited by sed, which must change
# exactly CHANGES lines, so that an edit that no longer matches is not taken for a broken model
derive() {
  name=$1
  changes=$2
  shift 2
  copy=$build/derived/$name.m
  mkdir -p "$build/derived"
  sed "$@" "$root/model/pipeline.m" >"$copy" || return 1
  changed=$(diff "$root/model/pipeline.m" "$copy" | grep -c '^>')
  if [ "$changed" -ne "$changes" ]; then
    echo "$name: the edit changed $changed lines of model/pipeline.m, not $changes" >&2
    return 1
  fi
}

# A third snoop per busy period lets two beats of one line wait in the write buffer while the
# port reads another line, which two snoops never reach.
wide_budget='s/^  SNOOP_BUDGET: 2;$/  SNOOP_BUDGET: 3;/'
two_beats='s/direct := portFree & jobCount = lines & bufferCount < WRITE_FIRST$/direct := portFree \& jobCount = lines \& bufferCount <= WRITE_FIRST/'
no_forward='s/^\( *\)forward := bufferCount > 0 & beat.slot = t & beat.chunk = rows;$/\1forward := false;/'
data_error="line read returns a row that is not the matched allocation's beat"

failed=0

if [ "$mode" = check ]; then
  for name in $models; do
    check "$name" "$root/model/$name.m" || failed=1
  done
  exit $failed
fi

if [ "$mode" = wide ]; then
  limit=600
  derive pipeline_wide 1 -e "$wide_budget" || exit 1
  cat >>"$build/derived/pipeline_wide.m" <<'EOF'

cover "snoop matches a line with both rows unwritten"
  s.match.valid & s.match.decision = Forward
  & !s.slot[s.match.slot].written[0] & !s.slot[s.match.slot].written[1];
cover "matched read waits only for two buffered beats"
  s.match.valid & s.match.decision = Forward & s.heldCount = 0 & s.bufferCount >= WRITE_FIRST
  & s.jobCount = s.lines & s.lines < 2 & !(s.lines > 0 & s.rows = 0);
EOF
  check pipeline_wide "$build/derived/pipeline_wide.m"
  exit $?
fi

# broken NAME SOURCE: the model must fail, and on the data check
broken() {
  check "$1" "$2"
  case $? in
    1)
      if grep -q "$data_error" "$build/$1.log"; then
        echo "$1: fails as it must"
      else
        echo "$1: fails, but not on the line read's data" >&2
        failed=1
      fi
      ;;
    0) echo "$1: passed, but this broken model must fail" >&2; failed=1 ;;
    *) echo "$1: could not be checked" >&2; failed=1 ;;
  esac
}

if derive pipeline_no_forward 1 -e "$no_forward"; then
  broken pipeline_no_forward "$build/derived/pipeline_no_forward.m"
else
  failed=1
fi
if derive pipeline_two_beats 2 -e "$wide_budget" -e "$two_beats"; then
  broken pipeline_two_beats "$build/derived/pipeline_two_beats.m"
else
  failed=1
fi

found=0
for patchfile in "$root"/tests/cases/model_*.patch; do
  [ -e "$patchfile" ] || continue
  found=1
  variant=$(basename "$patchfile" .patch)
  copy=$build/patched/$variant
  rm -rf "$copy"
  mkdir -p "$copy"
  cp "$root"/model/*.m "$copy"/
  if ! patch --quiet -d "$copy" -p2 <"$patchfile"; then
    echo "$variant: patch does not apply" >&2
    failed=1
    continue
  fi
  target=$(sed -n 's|^+++ b/model/\([a-z_]*\.m\).*|\1|p' "$patchfile" | head -n 1)
  if [ -z "$target" ]; then
    echo "$variant: patch names no model" >&2
    failed=1
    continue
  fi
  check "$variant" "$copy/$target"
  case $? in
    1) echo "$variant: fails as it must" ;;
    0) echo "$variant: passed, but this broken model must fail" >&2; failed=1 ;;
    *) echo "$variant: could not be checked" >&2; failed=1 ;;
  esac
done
if [ "$found" -eq 0 ]; then
  echo "model: no tests/cases/model_*.patch found" >&2
  exit 1
fi
exit $failed
