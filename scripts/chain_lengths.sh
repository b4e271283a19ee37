#!/usr/bin/env bash
# Scan chain lengths as bench arguments
set -euo pipefail

[ $# = 1 ] || { echo "usage: scripts/chain_lengths.sh CHAINS_FILE"; exit 1; }
[ -f "$1" ] || { echo "missing $1"; exit 1; }

# Count the positions of each chain
# Every chain must list positions 0 to n-1 in order, and chains 0 to 7 must all be present.
awk '
  /^#/ || NF == 0 { next }
  NF != 3 { printf "unparsed line %d: %s\n", NR, $0; bad = 1; exit }
  {
    if ($2 != count[$1] + 0) { printf "chain %s: position %s where %d was due\n", $1, $2, count[$1] + 0; bad = 1; exit }
    count[$1]++
  }
  END {
    if (bad) exit 1
    for (chain = 0; chain < 8; chain++) {
      if (!(chain in count)) { printf "chain %d is missing\n", chain; exit 1 }
      printf "+length%d=%d%s", chain, count[chain], chain < 7 ? " " : "\n"
    }
  }' "$1"
