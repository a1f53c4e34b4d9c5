#!/usr/bin/env bash
# Scan shift simulation on a stitched database
set -uo pipefail

database=${CHECK_DATABASE:-build/flow/6_final.odb}
description=${SCAN_DESCRIPTION:-doc/scan_chains.txt}
work=${CHECK_WORK:-build/checks/scan_shift}
threads=${CHECK_THREADS:-4}
seed=${CHECK_SEED:-1}
here=$(dirname "$0")

finish() {
  echo "SCAN SHIFT FAIL: $1"
  exit 1
}

# Check the inputs before any tool runs
[ -f "$database" ] || finish "database $database does not exist"
[ -f "$description" ] || finish "scan chain description $description does not exist"
for tool in openroad yosys verilator; do
  command -v $tool > /dev/null || finish "$tool is not installed"
done
mkdir -p "$work"
echo "Database $database, description $description, work folder $work"

# Write the netlist and the cell models
CHECK_DATABASE=$database CHECK_NETLIST=$work/netlist.v \
  openroad -exit -no_init -no_splash -threads "$threads" -log "$work/netlist.log" "$here/write_netlist.tcl" > /dev/null
grep -q "^Wrote $work/netlist.v" "$work/netlist.log" || { tail -5 "$work/netlist.log"; finish "no netlist written"; }
"$here/cell_models.sh" "$work/cells.v" || finish "no cell models"

# Build the testbench, unless the same sources were built last time
stamp=$(cat "$work/cells.v" macros/*.v "$work/netlist.v" "$work/netlist.svh" "$here/scan_shift_tb.sv" | md5sum)
if [ -x "$work/obj/scan_shift_tb" ] && [ "$(cat "$work/obj/stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "Reusing the Verilator build in $work/obj"
else
  echo "Building with Verilator ($threads threads)"
  rm -rf "$work/obj"
  verilator --binary --timing -O1 -j "$threads" --top-module scan_shift_tb -Mdir "$work/obj" -o scan_shift_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-COMBDLY --x-assign unique --x-initial unique \
    -I"$work" "$work/cells.v" macros/*.v "$work/netlist.v" "$here/scan_shift_tb.sv" > "$work/build.log" 2>&1 \
    || { grep -m5 "%Error" "$work/build.log"; finish "Verilator build failed (see $work/build.log)"; }
  echo "$stamp" > "$work/obj/stamp"
fi

# Run it and judge by the testbench's last line
echo "Running with seed $seed"
timeout 1200 "$work/obj/scan_shift_tb" +chains="$description" +seed="$seed" \
  +verilator+rand+reset+2 +verilator+seed+"$seed" | tee "$work/sim.log"
grep -qx "SCAN SHIFT PASS.*" "$work/sim.log" || finish "see $work/sim.log"
echo "SCAN SHIFT PASS"
