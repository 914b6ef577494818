#!/bin/bash
# Scan shift simulation through every chain of the lane and of the top
# scripts/scan_shift.sh [LANE_NETLIST [TOP_NETLIST]]
set -u
cd "$(dirname "$0")/.."

lane_netlist=${1:-build/bde_lane/placed.v}
top_netlist=${2:-build/bde/place.v}
lane_chains=${LANE_CHAIN_LOG:-build/bde_lane/logs/global_place.log}
top_chains=${TOP_CHAIN_LOG:-build/bde/logs/place.log}
top_lanes=${SCAN_TOP_LANES:-netlist}
work=${SCAN_WORK:-build/scripts/scan}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
max_length=1000

fail() {
  echo "scan shift FAILED: $*"
  exit 1
}

for file in "$lane_netlist" "$top_netlist" "$lane_chains" "$top_chains" tests/scan/scan_shift_check.sv \
  tests/scan/lane_scan_tb.sv tests/scan/top_scan_tb.sv tools/scan_sim.sh; do
  [ -f "$file" ] || fail "missing $file"
done
case $top_lanes in
  standin | netlist) ;;
  *) fail "SCAN_TOP_LANES is '$top_lanes', not standin or netlist" ;;
esac
rm -rf "$work"
mkdir -p "$work"

# Chain lists
# The stitch scripts print one line a chain, "scan chain 3: clk_core, 847
# flops". Any other line that starts like it fails the run.
read_chains() {
  local log=$1 list=$2
  grep -a '^scan chain' "$log" > "$work/lines" || fail "$log lists no scan chains"
  if grep -a -v -E '^scan chain [0-9]+: clk_[a-z0-9]+, [0-9]+ flops$' "$work/lines"; then
    fail "unexpected chain lines in $log"
  fi
  sed -E 's/^scan chain ([0-9]+): (clk_[a-z0-9]+), ([0-9]+) flops$/\1 \2 \3/' "$work/lines" > "$list"
}
read_chains "$lane_chains" "$work/lane_chains.txt"
read_chains "$top_chains" "$work/top_chains.txt"

[ "$(cut -d' ' -f1 "$work/lane_chains.txt" | tr '\n' ' ')" = "0 1 2 3 4 5 6 7 " ] \
  || fail "lane chains in $lane_chains are not 0 to 7"
top_width=$(sed -n -E 's/^ *input \[([0-9]+):0\] scan_in;.*/\1/p' "$top_netlist")
[ -n "$top_width" ] || fail "no scan_in bus in $top_netlist"
[ "$(cut -d' ' -f1 "$work/top_chains.txt" | tr '\n' ' ')" = "$(seq -s' ' 64 "$top_width") " ] \
  || fail "top chains in $top_chains are not 64 to $top_width"
awk -v limit=$max_length '$3 > limit { print "chain " $1 " holds " $3 " flops"; bad = 1 } END { exit bad }' \
  "$work/lane_chains.txt" "$work/top_chains.txt" || fail "chains over $max_length flops"

# Every scan flop of a netlist must sit on a listed chain.
count_flops() {
  grep -c -E '^ *SDFHx[0-9]_ASAP7_75t_(R|L|SL) ' "$1"
}
lane_flops=$(count_flops "$lane_netlist")
top_flops=$(count_flops "$top_netlist")
lane_listed=$(awk '{ sum += $3 } END { print sum }' "$work/lane_chains.txt")
top_listed=$(awk '{ sum += $3 } END { print sum }' "$work/top_chains.txt")
[ "$lane_flops" = "$lane_listed" ] || fail "$lane_netlist holds $lane_flops scan flops, its chains $lane_listed"
[ "$top_flops" = "$top_listed" ] || fail "$top_netlist holds $top_flops scan flops, its chains $top_listed"

# Netlists for simulation
# The kit has simulation models for RVT cells only. The flavours share their
# function, so every cell is mapped to its RVT twin in a copy.
sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$lane_netlist" > "$work/lane.v" || fail "cannot copy $lane_netlist"
sed -E 's/_ASAP7_75t_(L|SL) /_ASAP7_75t_R /' "$top_netlist" > "$work/top.v" || fail "cannot copy $top_netlist"
printf '%s\n' "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/empty.v" "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x128.v" \
  > "$work/libraries.f"
while read -r file; do
  [ -f "$file" ] || fail "missing cell model $file"
done < "$work/libraries.f"

# Lane stand-in for the top
# It has the lane's ports and one register a chain on the chain's own clock,
# which shifts only while scan_en is high, so the top's wiring of scan_in,
# scan_out, scan_en and both lane clocks is checked with chains of length 1.
if [ "$top_lanes" = standin ]; then
  {
    awk '/^module bde_lane/ { header = 1 } header && /^ *(wire|[A-Z])/ { exit } header' "$lane_netlist"
    echo " reg [7:0] stage;"
    while read -r chain clock length; do
      echo " always @(posedge $clock) if (scan_en) stage[$chain] <= scan_in[$chain];"
    done < "$work/lane_chains.txt"
    echo " assign scan_out = stage;"
    echo "endmodule"
  } > "$work/lane_standin.v"
  grep -q 'output \[7:0\] scan_out;' "$work/lane_standin.v" || fail "no lane ports found in $lane_netlist"
fi

# expected chains
lane_args=()
while read -r chain clock length; do
  lane_args+=("+length$chain=$length" "+invert$chain=$((length % 2))")
done < "$work/lane_chains.txt"
top_args=()
for lane in 0 1 2 3 4 5 6 7; do
  while read -r chain clock length; do
    index=$((8 * lane + chain))
    if [ "$top_lanes" = standin ]; then
      top_args+=("+length$index=1" "+invert$index=0")
    else
      top_args+=("+length$index=$length" "+invert$index=$((length % 2))")
    fi
  done < "$work/lane_chains.txt"
done
while read -r chain clock length; do
  top_args+=("+length$chain=$length" "+invert$chain=$((length % 2))")
done < "$work/top_chains.txt"

# simulation
printf '%s\n' tests/scan/scan_shift_check.sv tests/scan/lane_scan_tb.sv "$work/lane.v" > "$work/lane_sources.f"
if [ "$top_lanes" = standin ]; then
  printf '%s\n' tests/scan/scan_shift_check.sv tests/scan/top_scan_tb.sv "$work/top.v" "$work/lane_standin.v" \
    > "$work/top_sources.f"
else
  printf '%s\n' tests/scan/scan_shift_check.sv tests/scan/top_scan_tb.sv "$work/top.v" "$work/lane.v" \
    > "$work/top_sources.f"
fi
tools/scan_sim.sh lane_scan_tb "$work/lane_sources.f" "$work/libraries.f" "$work/lane.log" "${lane_args[@]}"
lane_status=$?
tools/scan_sim.sh top_scan_tb "$work/top_sources.f" "$work/libraries.f" "$work/top.log" "${top_args[@]}"
top_status=$?

# results
# A run passes only with exit 0, SCAN PASS as its last bench line and a
# passing line for each expected chain.
result=0
report=$work/scan_shift.txt
{
  echo "lane $lane_netlist, chains from $lane_chains"
  echo "top $top_netlist, chains from $top_chains, lanes as $top_lanes"
  echo
  printf '%-6s %-6s %-9s %-8s %s\n' level chain clock length result
} > "$report"
check_run() {
  local level=$1 status=$2 log=$3 list=$4 expected=$5
  local passed last
  passed=$(grep -a -c -E '^SCAN chain [0-9]+: length [0-9]+ inverted [01] shifted [0-9]+ bits pass$' "$log")
  last=$(grep -a '^SCAN' "$log" | tail -n 1)
  while read -r chain clock length; do
    if grep -a -q -E "^SCAN chain $chain: length $length inverted [01] shifted [0-9]+ bits pass\$" "$log"; then
      printf '%-6s %-6s %-9s %-8s %s\n' "$level" "$chain" "$clock" "$length" pass >> "$report"
    else
      printf '%-6s %-6s %-9s %-8s %s\n' "$level" "$chain" "$clock" "$length" FAIL >> "$report"
    fi
  done < "$list"
  if [ "$status" -ne 0 ] || [ "$last" != "SCAN PASS" ] || [ "$passed" -ne "$expected" ]; then
    echo "$level: exit $status, $passed of $expected chains pass, last line '$last' ($log)" >> "$report"
    grep -a -E 'SCAN .*(FAIL|expected|no expected)|rror' "$log" | head -n 20 >> "$report"
    result=1
  fi
}
check_run lane $lane_status "$work/lane.log" "$work/lane_chains.txt" 8
awk -v standin=$([ "$top_lanes" = standin ] && echo 1 || echo 0) \
  '{ for (lane = 0; lane < 8; lane++) print 8 * lane + $1, $2, (standin ? 1 : $3) }' "$work/lane_chains.txt" \
  | sort -n > "$work/top_lane_chains.txt"
cat "$work/top_lane_chains.txt" "$work/top_chains.txt" > "$work/top_all_chains.txt"
check_run top $top_status "$work/top.log" "$work/top_all_chains.txt" $((top_width + 1))

cat "$report"
if [ $result -ne 0 ]; then
  echo "scan shift FAILED"
  exit 1
fi
echo "scan shift passed"
