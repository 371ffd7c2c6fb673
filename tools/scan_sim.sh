#!/bin/sh
# Usage: scan_sim.sh TOP LENGTHS SOURCE... -- CELL_LIBRARY...
# Cell libraries are read as libraries, so a model among the sources takes precedence over the kit's.
set -e
top=$1
lengths=$2
shift 2
sources=""
libraries=""
in_libraries=0
for file in "$@"; do
  if [ "$file" = "--" ]; then
    in_libraries=1
  elif [ $in_libraries = 1 ]; then
    libraries="$libraries -v $file"
  else
    sources="$sources $file"
  fi
done
exec poppy sim --timescale 1ps/1ps -nospecify --top "$top" $sources $libraries +lengths="$lengths"
