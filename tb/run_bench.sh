#!/usr/bin/env bash
set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: [BENCH_BUILD=DIR] tb/run_bench.sh LEVEL CASE|\"+case=... +test=...\"..." >&2
  exit 2
fi

level=$1
shift
case "$level" in
  lane|ifd_lane) level=ifd_lane; cases=lane; sources="rtl/lane/*.sv" ;;
  decision|ifd_decision) level=ifd_decision; cases=decision; sources="rtl/decision/*.sv" ;;
  top|ifd_top) level=ifd_top; cases=top; sources="rtl/lane/*.sv rtl/decision/*.sv rtl/top/*.sv" ;;
  *) echo "unknown level $level" >&2; exit 2 ;;
esac

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/sim}/$level
mkdir -p "$build"

echo "building $level bench in $build"
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module ${level}_tb --Mdir "$build/obj" -o ${level}_tb \
  tb/models/asap7_cells.sv tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv \
  rtl/common/*.sv $sources tb/${level}_tb.sv > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "build of $level bench failed"
  exit 1
}

status=0
for run in "$@"; do
  case "$run" in
    +*) ;;
    *) run="+case=tests/cases/$cases/$run" ;;
  esac
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g; s/[\/]/_/g')
  log=$build/$name.log
  echo "running $level $run"
  start=$(date +%s%N)
  "$build/obj/${level}_tb" $run +period_ns=1 > "$log" 2>&1 || true
  end=$(date +%s%N)
  seconds=$(( (end - start) / 1000000 ))
  last=$(grep -v "^- " "$log" | tail -n 1)
  if grep -q "BENCH FAIL" "$log" || [ "$last" != "BENCH PASS" ]; then
    echo "  FAIL in ${seconds} ms: $(grep -m1 -E 'ERROR|Error' "$log" || echo "$last")"
    status=1
  else
    echo "  PASS in ${seconds} ms $(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
  fi
done
exit $status
