#!/bin/sh
# Usage: check_routed.sh LEVEL SUMMARY FINISH_LOG PENDING
# Holds a level's finishing figures to zero violations and non-negative slack, unless PENDING lists
# routed_LEVEL_FIGURE, and fails on any constraint of the finishing session's reads that matched nothing.
level=$1
summary=$2
log=$3
pending=$4
status=0
if [ ! -s "$summary" ] || [ ! -s "$log" ]; then
  echo "routed: $level has no summary ($summary) or finishing log ($log)"
  exit 1
fi

# FIGURES
for key in route_violations wiring_faults unrouted_nets unsupplied_pins unconstrained_paths setup_wns_ps hold_wns_ps; do
  value=$(awk -v key=$key '$1 == key { print $2 }' "$summary")
  case $key in
    *_ps) bad=$(awk -v v="$value" 'BEGIN { print (v !~ /^-?[0-9.]+$/ || v < 0) }') ;;
    *) bad=$(awk -v v="$value" 'BEGIN { print (v !~ /^[0-9]+$/ || v != 0) }') ;;
  esac
  if [ -z "$value" ]; then
    echo "routed: $level has no $key in $summary FAIL"
    status=1
  elif [ "$bad" = 1 ]; then
    if grep -q "^routed_${level}_$key[[:space:]]" "$pending" 2>/dev/null; then
      echo "routed: $level $key $value (pending)"
    else
      echo "routed: $level $key $value FAIL"
      status=1
    fi
  else
    echo "routed: $level $key $value"
  fi
done

# CONSTRAINTS THAT MATCH NOTHING
unmatched=$(grep -c 'WARNING STA-.*\(not found\|does nothing\|matches nothing\)' "$log")
if [ "$unmatched" != 0 ]; then
  grep 'WARNING STA-.*\(not found\|does nothing\|matches nothing\)' "$log" | head -5
  echo "routed: $level $unmatched constraints match nothing FAIL"
  status=1
else
  echo "routed: $level constraints all match"
fi
exit $status
