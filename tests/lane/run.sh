#!/bin/sh
# Build and run the lane unit testbench
# usage: run.sh [verilator|simulator] [QUEUE_DEPTH]
set -e
cd "$(dirname "$0")/../.."
DEPTH=${2:-16}
OUT=build/lane_rtl/bench_$DEPTH
mkdir -p "$OUT"
case "${1:-verilator}" in
  verilator)
    verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -GQUEUE_DEPTH="$DEPTH" \
      -f rtl/lane/files.f tests/lane/lane_tb.sv --top-module lane_tb -Mdir "$OUT/obj" >"$OUT/build.log" 2>&1
    "$OUT/obj/Vlane_tb" | tee "$OUT/verilator.log"
    LOG="$OUT/verilator.log"
    ;;
  simulator)
    SIMULATOR=$(printf 'include tools/tools.mk\nprint:\n\t@echo $(SIMULATOR)\n' | make -s -f - print)
    $SIMULATOR -f rtl/lane/files.f tests/lane/lane_tb.sv --top lane_tb -G QUEUE_DEPTH="$DEPTH" | tee "$OUT/simulator.log"
    LOG="$OUT/simulator.log"
    ;;
  *)
    echo "usage: $0 [verilator|simulator]" >&2
    exit 2
    ;;
esac
grep -q '^PASS lane_tb' "$LOG"
