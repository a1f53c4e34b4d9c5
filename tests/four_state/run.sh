#!/usr/bin/env bash
# Four-state reset simulation in Icarus, on the RTL or on a database's netlist
set -uo pipefail

source=${1:?usage: run.sh rtl|netlist}
database=${CHECK_DATABASE:-build/flow/6_final.odb}
rtl_dir=${FOUR_STATE_RTL:-rtl}
work=${CHECK_WORK:-build/checks/four_state_$source}
python=${PYTHON_EXE:-python3}
here=$(dirname "$0")

finish() {
  echo "FOUR STATE FAIL ($source): $1"
  exit 1
}

for tool in iverilog vvp yosys; do
  command -v $tool > /dev/null || finish "$tool is not installed"
done
mkdir -p "$work"
"$here/../scan_shift/cell_models.sh" "$work/cells.v" || finish "no cell models"

# Collect the design: the RTL listed in design.json, or the netlist written from the database
case $source in
  rtl)
    files=$($python -c "import json; print(' '.join(json.load(open('design.json'))['files']))") \
      || finish "cannot read design.json"
    design=""
    for file in $files; do
      design="$design $rtl_dir/${file#rtl/}"
    done
    echo "RTL from $rtl_dir"
    ;;
  netlist)
    [ -f "$database" ] || finish "database $database does not exist"
    command -v openroad > /dev/null || finish "openroad is not installed"
    CHECK_DATABASE=$database CHECK_NETLIST=$work/netlist.v \
      openroad -exit -no_init -no_splash -threads 4 -log "$work/netlist.log" "$here/../scan_shift/write_netlist.tcl" > /dev/null
    grep -q "^Wrote $work/netlist.v" "$work/netlist.log" || { tail -5 "$work/netlist.log"; finish "no netlist written"; }
    design=$work/netlist.v
    echo "Netlist of $database"
    ;;
  *)
    finish "unknown source $source"
    ;;
esac

# Compile and run
echo "Compiling with Icarus Verilog"
iverilog -g2012 -o "$work/four_state.vvp" -s four_state_tb "$work/cells.v" macros/*.v $design \
  "$here/four_state_tb.sv" > "$work/compile.log" 2>&1 || { head -5 "$work/compile.log"; finish "compile failed"; }
echo "Running"
timeout 1800 vvp -n "$work/four_state.vvp" | tee "$work/sim.log"
grep -qx "FOUR STATE PASS.*" "$work/sim.log" || finish "see $work/sim.log"
echo "FOUR STATE PASS ($source)"
