#!/bin/bash
# Simulator call of the scan shift testbench
# tools/scan_sim.sh TOP SOURCES LIBRARIES LOG [+PLUSARG ...]
set -u
top=$1
sources=$2
libraries=$3
log=$4
shift 4

# Cells run from X without their timing blocks, because the models' delays
# are not the layout's and only the shift order matters here.
args=()
while read -r file; do
  [ -n "$file" ] && args+=(-v "$file")
done < "$libraries"
timeout 1800 poppy sim -f "$sources" "${args[@]}" -nospecify --timescale 1ns/1ps --top "$top" --seed 1 "$@" > "$log" 2>&1
