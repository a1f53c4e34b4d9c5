#!/usr/bin/env bash
# BIST simulation on the final netlist, with good macros or with one stuck bit
set -uo pipefail

cases=${1:?usage: run.sh good|bad}
netlist=${BIST_NETLIST:-build/flow/6_final.v}
work=${BIST_WORK:-build/checks/bist_netlist}
here=$(dirname "$0")

finish() {
  echo "BIST NETLIST FAIL ($cases): $1"
  exit 1
}

for tool in iverilog vvp; do
  command -v $tool > /dev/null || finish "$tool is not installed"
done
[ -f "$netlist" ] || finish "netlist $netlist does not exist"
mkdir -p "$work"
echo "Netlist $netlist, work folder $work"
"$here/cell_models.sh" "$work/cells.v" || finish "no cell models"

# Name the BIST done flop, whose instance name synthesis gives
done_flop=$(grep -o '\\u_mbist\.bist_done[^ ]* ' "$netlist" | head -1)
[ -n "$done_flop" ] || finish "no u_mbist.bist_done flop in $netlist"
echo "BIST done flop $done_flop"

# Compile with the project's macro models, or with the stuck-bit models
case $cases in
  good) macros="macros/fakeregfile_32x46.v macros/fakeregfile_128x64.v macros/fakeram_256x64.v" ;;
  bad) macros="$here/stuck_models.v" ;;
  *) finish "unknown case set $cases" ;;
esac
echo "Compiling with Icarus Verilog"
start=$(date +%s)
iverilog -g2012 -o "$work/$cases.vvp" -s bist_netlist_tb "-DBIST_DONE_FLOP=$done_flop" \
  "$work/cells.v" $macros "$netlist" "$here/bist_netlist_tb.sv" > "$work/$cases.compile.log" 2>&1 \
  || { grep -m5 -i error "$work/$cases.compile.log"; finish "compile failed (see $work/$cases.compile.log)"; }
echo "Compiled in $(( $(date +%s) - start )) s"

# Run one case and judge it by the bench's last line
run_case() {
  local name=$1
  shift
  local log="$work/$name.log"
  local begin
  begin=$(date +%s)
  echo "Running $name"
  timeout 3600 vvp -n "$work/$cases.vvp" "$@" > "$log" 2>&1
  grep -v "^VCD\|sorry" "$log"
  echo "$name took $(( $(date +%s) - begin )) s"
  grep -qx "BIST NETLIST PASS" "$log"
}

failed=""
if [ "$cases" = good ]; then
  run_case good || failed="$failed good"
else
  # Stuck bits on the write port and on the read port of 1R1W macros, and on a single-port macro. Each must
  # set the fail bit of its own macro only (BIST_STATUS order: cfg0, cfg1, fifo_cpy, fifo_rel, state0 to
  # state3, count0 to count3).
  run_case fifo_rel_write +stuck_macro=u_intake.u_fifo_rel.u_macro +stuck_port=write +stuck_bit=45 \
    +stuck_value=0 +expect_fail=008 || failed="$failed fifo_rel_write"
  run_case count3_read +stuck_macro=u_counters.u_count3.u_macro +stuck_port=read +stuck_bit=0 \
    +stuck_value=1 +expect_fail=800 || failed="$failed count3_read"
  run_case cfg1_write +stuck_macro=u_config.u_cfg1.u_macro +stuck_port=write +stuck_bit=31 \
    +stuck_value=1 +expect_fail=002 || failed="$failed cfg1_write"
fi

[ -z "$failed" ] || finish "failed:$failed"
echo "BIST NETLIST PASS ($cases)"
