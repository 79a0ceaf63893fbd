#!/bin/bash
# Four-state reset check in Icarus: RTL, macro models and the kit's ICG model.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${RESET_XPROP_OUT:-$root/build/reset_xprop}
rtl_dir=${RESET_XPROP_RTL:-$root/rtl}
mkdir -p "$out"

command -v iverilog >/dev/null || { echo "reset_xprop: FAIL, iverilog not found"; exit 1; }

# The ICG model is cut out of the kit's sequential cell file, which holds UDPs that Icarus reads.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[ -f "$cells" ] || { echo "reset_xprop: FAIL, $cells not found"; exit 1; }

iverilog -g2012 -DFUNCTIONAL -o "$out/sim" -s reset_xprop_tb \
  "$root/tests/reset/reset_xprop_tb.v" "$rtl_dir"/*.v "$root"/models/*.v "$cells" \
  > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "reset_xprop: FAIL, compile"; exit 1; }

timeout 600 vvp -n "$out/sim" > "$out/sim.log" 2>&1 || true
cat "$out/sim.log"
grep -q "^reset_xprop: PASS" "$out/sim.log" || { echo "reset_xprop: FAIL"; exit 1; }
