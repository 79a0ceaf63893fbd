#!/bin/bash
# Scan shift through every chain of a netlist written from a placed or later database.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${SCAN_OUT:-$root/build/checks/scan}
report=${SCAN_REPORT:-$out/scan_shift.txt}
threads=${SCAN_THREADS:-4}
mkdir -p "$out"

fail() {
  echo "scan_shift: FAIL, $*" | tee -a "$report"
  exit 1
}
: > "$report"

for tool in openroad yosys verilator timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# NETLIST
# SCAN_NETLIST names a netlist that was written already, SCAN_DB the database to write it from.
if [ -n "${SCAN_NETLIST:-}" ]; then
  netlist=$SCAN_NETLIST
elif [ -n "${SCAN_DB:-}" ]; then
  [ -f "$SCAN_DB" ] || fail "$SCAN_DB not found"
  netlist=$out/netlist.v
  echo "read_db $SCAN_DB" > "$out/write_netlist.tcl"
  echo "write_verilog $netlist" >> "$out/write_netlist.tcl"
  timeout 600 openroad -no_init -no_splash -threads $threads -exit "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || fail "write_verilog from $SCAN_DB, see $out/write_netlist.log"
else
  fail "neither SCAN_DB nor SCAN_NETLIST is set"
fi
[ -s "$netlist" ] || fail "netlist $netlist not found"

# CHAINS
# A chain that cannot be traced is left out of the chain file, so the simulation fails it as well.
chains=$out/chains.txt
SCAN_NETLIST=$netlist SCAN_CHAIN_FILE=$chains timeout 600 \
  openroad -no_init -no_splash -threads $threads -exit "$root/scripts/scan_chains.tcl" > "$out/chains.log" 2>&1
traced=$?
grep "^scan_chains:" "$out/chains.log" | tee -a "$report"
grep -q "^scan_chains: PASS" "$out/chains.log" || traced=1
[ -s "$chains" ] || fail "no chain could be traced, see $out/chains.log"

# CELL MODELS
# Behavioural models come from the slow-corner Liberty of every flavour. read_liberty leaves out the
# ICG cells, whose function is a state table, so their latch model is written here. Tap cells have no
# pins and get an empty module.
library_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
cells=$out/cells.v
if [ ! -s "$cells" ]; then
  mkdir -p "$out/lib"
  : > "$out/cells.ys"
  for group in AO INVBUF OA SEQ SIMPLE; do
    for flavour in LVT RVT SLVT; do
      set -- "$library_dir"/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*
      [ -f "$1" ] || fail "no $group $flavour Liberty in $library_dir"
      case $1 in
        *.gz) zcat "$1" > "$out/lib/$(basename "$1" .gz)" ;;
        *)    cp "$1" "$out/lib/" ;;
      esac
      echo "read_liberty -ignore_miss_func $out/lib/$(basename "$1" .gz)" >> "$out/cells.ys"
    done
  done
  echo "write_verilog -noattr $cells.tmp" >> "$out/cells.ys"
  TMPDIR=/tmp timeout 600 yosys -q -s "$out/cells.ys" > "$out/cells.log" 2>&1 || fail "cell models, see $out/cells.log"
  mv "$cells.tmp" "$cells"
fi

extra=$out/extra_cells.v
: > "$extra"
for master in $(awk '/^ *[A-Za-z0-9_]+_ASAP7_75t_(L|R|SL) / {print $1}' "$netlist" | sort -u); do
  grep -q "^module $master(" "$cells" && continue
  case $master in
    ICG*)
      cat >> "$extra" <<EOF
module $master (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF
      ;;
    TAPCELL*|FILLER*|DECAP*)
      echo "module $master; endmodule" >> "$extra" ;;
    *)
      fail "no model for $master" ;;
  esac
done

# SIMULATION
binary=$out/obj/scan_shift_sim
rm -f "$binary"
TMPDIR=/tmp timeout 3600 verilator --binary --timing -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_shift_tb -j $threads --threads 1 -CFLAGS -O1 --Mdir "$out/obj" -o scan_shift_sim \
  "$root/tests/scan/scan_shift_tb.v" "$netlist" "$cells" "$extra" "$root"/models/*.v \
  > "$out/verilator.log" 2>&1 || fail "verilator build, see $out/verilator.log"
[ -x "$binary" ] || fail "verilator built no $binary"

timeout 600 "$binary" +chains="$chains" > "$out/sim.log" 2>&1
simulated=$?
grep "^scan_shift:" "$out/sim.log" | tee -a "$report"
[ $simulated -eq 0 ] || fail "simulation stopped with status $simulated, see $out/sim.log"
grep -q "^scan_shift: PASS" "$out/sim.log" || fail "shift mismatch, see $out/sim.log"
grep -q "FAIL" "$out/sim.log" && fail "shift mismatch, see $out/sim.log"
[ $traced -eq 0 ] || fail "chain structure, see $out/chains.log"
echo "scan_shift: PASS" | tee -a "$report"
