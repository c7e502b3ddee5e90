#!/usr/bin/env bash
# usage: cell_count.sh NETLIST
# Counts the instances of a flat netlist by threshold, with flip-flops and memories apart.
set -euo pipefail
awk '
  $1 ~ /_ASAP7_75t_[A-Z]+$/ && ($3 ~ /^\(/ || $2 ~ /\($/) {
    cells++
    vt = $1; sub(/.*_ASAP7_75t_/, "", vt); by_vt[vt]++
    if ($1 ~ /^(DFF|SDF|ASYNC)/) flops++
    next
  }
  $1 ~ /^fake(ram|regfile)_/ { memories++ }
  END {
    printf "cells %d\nmemories %d\nflip-flops %d\n", cells, memories, flops
    for (vt in by_vt) printf "%s %d (%.1f%%)\n", vt, by_vt[vt], 100.0 * by_vt[vt] / cells
  }
' "$1"
