#!/bin/sh
# Usage: scan_shift.sh rtu_slice|rtu_top OUT_DIR [fault]
# Needs SCAN_SIM (the simulator wrapper) and FLOW_HOME in the environment.
set -e
level=$1
out=$2
mode=${3:-shift}
build=$(dirname "$out")
build_root=$(dirname "$build")
work=$out/$mode
rm -rf "$work"
mkdir -p "$work"

# CELL MODELS
# The kit models RVT alone, and the other flavours share its functions, so the copies take RVT names.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
libraries="$cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $cells/asap7sc7p5t_OA_RVT_TT_201020.v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v
  $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $cells/empty.v"
models="tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram7_64x256.sv tb/models/fakeram_256x64.sv"
to_rvt() {
  sed -e 's/_ASAP7_75t_SL\b/_ASAP7_75t_R/g' -e 's/_ASAP7_75t_L\b/_ASAP7_75t_R/g' "$1" > "$2"
}

# CHAIN LENGTHS
# Lengths come from the stitching stage, one a line in chain order; at the top the slices' chains follow the top's own.
chain_lengths() {
  report=$1/reports/scan_chains.txt
  if ! grep -q '^chain .* length ' "$report"; then
    echo "scan shift: no chain lengths in $report" >&2
    exit 1
  fi
  awk '$3 == "clock" { print $6 }' "$report"
}
slice_build=$build_root/rtu_slice
case $level in
  rtu_slice)
    chain_lengths "$build" > "$work/lengths.txt"
    to_rvt "$out/netlist.v" "$work/rtu_slice.v"
    netlists="$work/rtu_slice.v"
    ;;
  rtu_top)
    chain_lengths "$build" > "$work/lengths.txt"
    for slice in 0 1 2 3 4 5 6 7; do
      chain_lengths "$slice_build" >> "$work/lengths.txt"
    done
    to_rvt "$out/netlist.v" "$work/rtu_top.v"
    to_rvt "$slice_build/scan/netlist.v" "$work/rtu_slice.v"
    netlists="$work/rtu_top.v $work/rtu_slice.v"
    ;;
  *)
    echo "scan shift: unknown level $level" >&2
    exit 1
    ;;
esac

# BROKEN LINK
# For the fault run, the scan input of one flop near the middle of the level's own netlist is left open.
if [ "$mode" = fault ]; then
  target=$work/$level.v
  links=$(grep -c '\.SI(' "$target")
  victim=$((links / 2))
  awk -v victim="$victim" '/\.SI\(/ { count++; if (count == victim) { print "scan shift: opened " $0 > "/dev/stderr"; sub(/\.SI\([^)]*\)/, ".SI()") } } { print }' \
    "$target" > "$target.open" 2> "$work/opened.txt"
  mv "$target.open" "$target"
  if [ "$(grep -c '\.SI()' "$target")" != 1 ]; then
    echo "scan shift: the fault was not put in" >&2
    exit 1
  fi
fi

# SHIFT
status=0
"$SCAN_SIM" scan_shift_$(echo "$level" | sed 's/^rtu_//') "$work/lengths.txt" \
  scripts/scan_shift_driver.sv scripts/scan_shift_$(echo "$level" | sed 's/^rtu_//').sv $models $netlists \
  -- $libraries > "$work/shift.log" 2>&1 || status=$?
grep '^chain \|^SCAN SHIFT' "$work/shift.log" || true

# VERDICT
# A shift run passes on its PASS line; a fault run passes only when the bench names exactly one broken chain.
if [ "$mode" = shift ]; then
  if [ $status = 0 ] && grep -q '^SCAN SHIFT PASS' "$work/shift.log"; then
    touch "$out/shift.pass"
    exit 0
  fi
  echo "scan shift: $level failed, see $work/shift.log" >&2
  exit 1
fi
if [ $status != 0 ] && grep -q '^SCAN SHIFT FAIL 1 of' "$work/shift.log"; then
  echo "scan shift: the opened link was caught"
  touch "$out/fault.pass"
  exit 0
fi
echo "scan shift: the opened link in $level went unseen, see $work/shift.log" >&2
exit 1
