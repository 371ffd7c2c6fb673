#!/bin/sh
# Usage: xcheck.sh rtl OUT_DIR [check|read|lookup|fault]
#        xcheck.sh netlist OUT_DIR TOP_NETLIST SLICE_NETLIST [check|read|lookup|fault]
# SCAN_SIM is the simulator wrapper (tools/scan_sim.sh unless set), SIM_OPTIONS adds words to its sources,
# and FLOW_HOME holds the kit's cell models.
# RTU_PKG and DESIGN_DIR name the package and design descriptions of the configuration (make sets them).
set -e
design=$1
out=$2
if [ -z "$design" ] || [ -z "$out" ]; then
  echo "x-check: usage: xcheck.sh rtl|netlist OUT_DIR [TOP_NETLIST SLICE_NETLIST] [check|read|lookup|fault]" >&2
  exit 1
fi
shift 2
sim=${SCAN_SIM:-tools/scan_sim.sh}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
models="tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv"

# DESIGN
case $design in
  rtl)
    mode=${1:-check}
    ;;
  netlist)
    top_netlist=$1
    slice_netlist=$2
    mode=${3:-check}
    for file in "$top_netlist" "$slice_netlist"; do
      if [ ! -s "$file" ]; then
        echo "x-check: netlist '$file' not found" >&2
        exit 1
      fi
    done
    ;;
  *)
    echo "x-check: unknown design $design (rtl or netlist)" >&2
    exit 1
    ;;
esac
case $mode in
  check|read|lookup|fault) ;;
  *)
    echo "x-check: unknown mode $mode (check, read, lookup or fault)" >&2
    exit 1
    ;;
esac
work=$out/$design-$mode
rm -rf "$work"
rm -f "$out/$design.$mode.pass"
mkdir -p "$work"

if [ $design = rtl ]; then
  sources=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${DESIGN_DIR:-designs}/rtu_top.json")
  libraries=""
else
  # CELL MODELS
  # The kit models RVT alone, and the other flavours share its functions, so the copies take RVT names.
  cells=$flow_home/platforms/asap7/verilog/stdcell
  libraries="$cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
    $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
    $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/empty.v"
  for file in $libraries; do
    if [ ! -f "$file" ]; then
      echo "x-check: cell model $file not found" >&2
      exit 1
    fi
  done
  sed -e 's/_ASAP7_75t_SL\b/_ASAP7_75t_R/g' -e 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' "$top_netlist" > "$work/rtu_top.v"
  sed -e 's/_ASAP7_75t_SL\b/_ASAP7_75t_R/g' -e 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' "$slice_netlist" > "$work/rtu_slice.v"
  sources="${RTU_PKG:-rtl/rtu_pkg.sv} $work/rtu_top.v $work/rtu_slice.v"
  sha256sum "$top_netlist" "$slice_netlist" > "$work/netlists.txt"
fi

# READ, LOOKUP AND FAULT
# After the idle window the read run adds one register read through the core, and the lookup run
# one request from every host, which takes the slices' memories into the check.
# The fault run leaves bit 0 of chan_cpl_valid open. The completion queue behind it then frees an
# unknown entry, so chan_cpl_credit[0] must be named, and no other output.
plusargs=""
if [ $mode = read ]; then
  plusargs="+core_read"
fi
if [ $mode = lookup ]; then
  plusargs="+lookup"
fi
if [ $mode = fault ]; then
  plusargs="+open_input=chan_cpl_valid"
fi

# SIMULATION
# The wrapper's second argument names the scan bench's chain lengths, which this bench ignores.
status=0
"$sim" rtu_xcheck_tb none $SIM_OPTIONS $sources $models tb/rtu_xcheck_tb.sv $plusargs -- $libraries \
  > "$work/xcheck.log" 2>&1 || status=$?
grep '^UNKNOWN \|^input \|^read \|^lookup\|^XCHECK' "$work/xcheck.log" || true

# VERDICT
if [ $mode != fault ]; then
  if [ $status = 0 ] && grep -q '^XCHECK PASS' "$work/xcheck.log"; then
    touch "$out/$design.$mode.pass"
    exit 0
  fi
  echo "x-check: $design has unknown control outputs or did not finish, see $work/xcheck.log" >&2
  exit 1
fi
if [ $status != 0 ] && grep -q '^XCHECK FAIL 1 of' "$work/xcheck.log" \
  && grep -q '^UNKNOWN chan_cpl_credit\[0\] ' "$work/xcheck.log"; then
  echo "x-check: the open input was caught"
  touch "$out/$design.fault.pass"
  exit 0
fi
echo "x-check: the open input in $design went unseen or was blamed on another output, see $work/xcheck.log" >&2
exit 1
