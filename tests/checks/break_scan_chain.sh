#!/bin/bash
# Copies a netlist with the scan input of one flop tied to scan_en, which breaks its chain.
set -euo pipefail
[ $# -eq 3 ] || { echo "usage: break_scan_chain.sh NETLIST FLOP OUTPUT"; exit 1; }
netlist=$1
flop=$2
output=$3

awk -v flop="$flop" '
  index($0, " " flop " ") { inside = 1 }
  inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(scan_en)"); changed = 1 }
  inside && /;/ { inside = 0 }
  { print }
  END { if (!changed) exit 1 }
' "$netlist" > "$output" || { echo "break_scan_chain: flop $flop not found"; exit 1; }
diff "$netlist" "$output" || true
