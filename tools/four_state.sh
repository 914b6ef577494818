#!/bin/bash
# Four-state check of the top, in which no control output may be unknown after reset
# tools/four_state.sh [RTL_FILE_LIST], by default the project's RTL lists
set -u
cd "$(dirname "$0")/.."

work=build/tb/four_state
mkdir -p "$work"
rtl_list=${1:-}
if [ -z "$rtl_list" ]; then
  rtl_list=$work/rtl.f
  cat rtl/lane/files.f rtl/top/engine_files.f rtl/top/infra_files.f | awk 'NF && !seen[$0]++' > "$rtl_list" || exit 1
fi

# every listed file must exist
if [ ! -f "$rtl_list" ]; then
  echo "four-state check: missing $rtl_list"
  exit 1
fi
for file in $(cat "$rtl_list") $(cat tb/files.f); do
  if [ ! -f "$file" ]; then
    echo "four-state check: missing $file"
    exit 1
  fi
done
cat "$rtl_list" tb/files.f > "$work/files.f"

cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
log=$work/sim.log
timeout 900 poppy sim -f "$work/files.f" \
  -v "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  --timescale 1ns/1ps --top bde_tb +test=idle +period_ns=0.9375 --seed 1 > "$log" 2>&1
status=$?

last=$(grep -a . "$log" | tail -n 1)
if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH ERROR\|BENCH FAIL" "$log"; then
  grep -a "BENCH\|rror" "$log" | head -n 20
  echo "four-state check FAILED (exit $status, log $log)"
  exit 1
fi
echo "four-state check passed"
