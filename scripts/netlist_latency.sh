#!/bin/sh
# Usage: netlist_latency.sh OUT_DIR TOP_NETLIST SLICE_NETLIST
# SCAN_SIM is the simulator wrapper (tools/scan_sim.sh unless set), SIM_OPTIONS adds words to its sources,
# SIM_RANDOM_START gives the words that start every flop at a random known value, and FLOW_HOME holds the
# kit's cell models.
set -e
out=$1
top_netlist=$2
slice_netlist=$3
if [ -z "$out" ] || [ -z "$slice_netlist" ]; then
  echo "netlist latency: usage: netlist_latency.sh OUT_DIR TOP_NETLIST SLICE_NETLIST" >&2
  exit 1
fi
for file in "$top_netlist" "$slice_netlist"; do
  if [ ! -s "$file" ]; then
    echo "netlist latency: netlist '$file' not found" >&2
    exit 1
  fi
done

# Datapath registers have no reset, and the latency run starts its flops from known random values,
# as silicon powers up. (The register bridge's request tag, which once kept the netlist from ever
# completing a register access from an all-unknown start, is reset since design review row G4.)
if [ -z "$SIM_RANDOM_START" ]; then
  echo "netlist latency: SIM_RANDOM_START is not set" >&2
  exit 1
fi
sim=${SCAN_SIM:-tools/scan_sim.sh}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
limit=20
work=$out/latency
rm -rf "$work"
rm -f "$out/latency.pass"
mkdir -p "$work"

# CELL MODELS
# The kit models RVT alone, and the other flavours share its functions, so the copies take RVT names.
cells=$flow_home/platforms/asap7/verilog/stdcell
libraries="$cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
  $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/empty.v"
for file in $libraries; do
  if [ ! -f "$file" ]; then
    echo "netlist latency: cell model $file not found" >&2
    exit 1
  fi
done
models="tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv"
sed -e 's/_ASAP7_75t_SL\b/_ASAP7_75t_R/g' -e 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' "$top_netlist" > "$work/rtu_top.v"
sed -e 's/_ASAP7_75t_SL\b/_ASAP7_75t_R/g' -e 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' "$slice_netlist" > "$work/rtu_slice.v"
sha256sum "$top_netlist" "$slice_netlist" > "$work/netlists.txt"

# LATENCY RUN
# The wrapper's second argument names the scan bench's chain lengths, which this bench ignores. The run
# ends with the lone request phases, a single request at a channel that two other hosts keep busy, and
# the held channel phases, single reads beside streams while a channel keeps its credits, each with the
# bench's own bound on the wait, the turn order phases, one for each host, which time a slice's accepts
# between two channels that grant together, and the late credit phases, a read at a channel that frees
# its entries in windows while another host keeps it busy, swept over the windows' phase.
bench="tb/rtu_ref_model.sv tb/rtu_tb_traffic.sv tb/rtu_tb_host.sv tb/rtu_tb_channel.sv tb/rtu_tb.sv"
status=0
"$sim" rtu_tb none $SIM_OPTIONS $SIM_RANDOM_START "${RTU_PKG:-rtl/rtu_pkg.sv}" $models "$work/rtu_top.v" "$work/rtu_slice.v" \
  $bench +test=latency -- $libraries > "$work/latency.log" 2>&1 || status=$?
grep '^latency host \|^FIGURE max_latency_cycles \|^lone_request \|^ERROR .*lone_request\|^FIGURE lone_request_wait_cycles \|^held_channel \|^ERROR .*held_channel\|^FIGURE held_channel_wait_cycles \|^turn_order \|^ERROR .*turn_order\|^late_credit \|^ERROR .*late_credit\|^FIGURE late_credit_reads_ahead \|^BENCH ' \
  "$work/latency.log" || true

# VERDICT
# The bench must pass as a whole, so that every pair was measured on a netlist that works.
latency=$(awk '$1 == "FIGURE" && $2 == "max_latency_cycles" { print $3 }' "$work/latency.log" | tail -1)
wait_cycles=$(awk '$1 == "FIGURE" && $2 == "lone_request_wait_cycles" { print $3 }' "$work/latency.log" | tail -1)
held_cycles=$(awk '$1 == "FIGURE" && $2 == "held_channel_wait_cycles" { print $3 }' "$work/latency.log" | tail -1)
held_lines=$(grep -c '^held_channel [0-7]/[0-7]/[0-7] host [0-7] read: [0-9]* cycles' "$work/latency.log" || true)
turn_lines=$(grep -c '^turn_order host [0-7]:\( [0-9]*\)* cycles after release, [0-9]* rounds$' "$work/latency.log" || true)
late_lines=$(grep -c '^late_credit host [0-7] behind host [0-7]: [0-9]* cycles (P [0-9]*), [0-9]* reads of host [0-7] meanwhile (P [0-9]*)$' "$work/latency.log" || true)
late_ahead=$(awk '$1 == "FIGURE" && $2 == "late_credit_reads_ahead" { print $3 }' "$work/latency.log" | tail -1)
if [ -z "$latency" ]; then
  echo "netlist latency: no latency figure, see $work/latency.log" >&2
  exit 1
fi
if [ -z "$wait_cycles" ]; then
  echo "netlist latency: no lone request figure, see $work/latency.log" >&2
  exit 1
fi
if [ -z "$held_cycles" ]; then
  echo "netlist latency: no held channel figure, see $work/latency.log" >&2
  exit 1
fi
# Three triples with two reads each
if [ "$held_lines" != 6 ]; then
  echo "netlist latency: $held_lines of the 6 held channel lines, see $work/latency.log" >&2
  exit 1
fi
# One line for each host
if [ "$turn_lines" != 8 ]; then
  echo "netlist latency: $turn_lines of the 8 turn order lines, see $work/latency.log" >&2
  exit 1
fi
# One line for each host pair of the sweep
if [ "$late_lines" != 4 ] || [ -z "$late_ahead" ]; then
  echo "netlist latency: $late_lines of the 4 late credit lines, see $work/latency.log" >&2
  exit 1
fi
if [ $status != 0 ] || ! grep -q '^BENCH PASS' "$work/latency.log"; then
  if grep -q '^ERROR .*lone_request' "$work/latency.log"; then
    echo "netlist latency: the lone request phases failed on the netlist ($wait_cycles cycles at most), see $work/latency.log" >&2
  elif grep -q '^ERROR .*held_channel' "$work/latency.log"; then
    echo "netlist latency: the held channel phases failed on the netlist ($held_cycles cycles at most), see $work/latency.log" >&2
  elif grep -q '^ERROR .*turn_order' "$work/latency.log"; then
    echo "netlist latency: the turn order phases failed on the netlist, see $work/latency.log" >&2
  elif grep -q '^ERROR .*late_credit' "$work/latency.log"; then
    echo "netlist latency: the late credit phases failed on the netlist, see $work/latency.log" >&2
  else
    echo "netlist latency: the bench failed on the netlist ($latency cycles printed), see $work/latency.log" >&2
  fi
  exit 1
fi
if [ "$latency" -gt $limit ]; then
  echo "netlist latency: $latency cycles, over the limit of $limit" >&2
  exit 1
fi
echo "netlist latency: $latency cycles, limit $limit"
echo "netlist latency: lone request left after $wait_cycles cycles at most"
echo "netlist latency: held channel reads left after $held_cycles cycles at most"
echo "netlist latency: turn order as the bench expects for all 8 hosts"
echo "netlist latency: late credit reads left with at most $late_ahead reads of the other host ahead"
echo "$latency" > "$out/latency.pass"
