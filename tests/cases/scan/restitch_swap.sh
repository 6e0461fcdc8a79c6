#!/usr/bin/env bash
# Usage: restitch_swap.sh CHAIN_LIST OUT
# The middle flops of chains 0 and 1 trade places in a copy of the chain list. The restitch
# run with SCAN_RESTITCH_LIST=OUT must then stop with FLW-0988, since the list's flop sets no
# longer match the chains in the database.
set -euo pipefail
awk '
  NR == FNR { count[$1]++; next }
  FNR == 1 { first = int(count[0] / 2); second = int(count[1] / 2) }
  { lines[FNR] = $0; if ($1 == 0 && $2 == first) a = FNR; if ($1 == 1 && $2 == second) b = FNR }
  END {
    split(lines[a], left, " ")
    split(lines[b], right, " ")
    lines[a] = left[1] " " left[2] " " right[3] " " right[4] " " right[5]
    lines[b] = right[1] " " right[2] " " left[3] " " left[4] " " left[5]
    for (i = 1; i <= FNR; i++) print lines[i]
    print "swapped " left[3] " and " right[3] > "/dev/stderr"
  }
' "$1" "$1" > "$2"
