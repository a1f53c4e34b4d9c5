#!/usr/bin/env bash
# Port fault scenarios on the RTL of a design tree
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
checkout=$(cd "$here/../.." && pwd)
design_root=${1:-${PORT_FAULTS_DESIGN:-$checkout}}
work=${PORT_FAULTS_WORK:-$checkout/build/port_faults}
threads=${CHECK_THREADS:-4}
python=${PYTHON_EXE:-python3}
started=$(date +%s)

finish() {
  echo "PORT FAULTS FAIL: $1"
  exit 1
}

for tool in verilator make yosys timeout sha256sum "$python"; do
  command -v "$tool" > /dev/null || finish "$tool is not installed"
done
[ "$threads" -gt 4 ] 2> /dev/null && threads=4
[ "$threads" -ge 1 ] 2> /dev/null || finish "CHECK_THREADS must be a number from 1 to 4"
[ -d "$design_root" ] || finish "design root $design_root does not exist"
design_root=$(cd "$design_root" && pwd)
[ -f "$design_root/design.json" ] || finish "no design.json in $design_root"

# Read the RTL and macro lists of the design
sources=$($python -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" \
  "$design_root/design.json") || finish "cannot read the file list of $design_root/design.json"
macros=$($python -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['macros']))" \
  "$design_root/design.json") || finish "cannot read the macro list of $design_root/design.json"
files=""
for file in $sources; do
  files="$files $design_root/$file"
done
for macro in $macros; do
  files="$files $design_root/macros/$macro.v"
done
[ -n "$sources" ] || finish "design.json of $design_root lists no RTL"
for file in $files; do
  [ -f "$file" ] || finish "$file does not exist"
done

# Build in a folder of its own for each design root
build=$work/$(printf '%s' "$design_root" | sha256sum | cut -c1-12)
rm -rf "$build"
mkdir -p "$build/logs"
echo "Design $design_root, build in $build"

"$checkout/tests/scan_shift/cell_models.sh" "$build/cells.v" > "$build/cells.log" 2>&1 \
  || { tail -3 "$build/cells.log"; finish "no cell models"; }

echo "Verilating"
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build/obj" --cc --main --exe \
  --prefix Vbench --top-module port_faults_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
  --output-split-cfuncs 1000 -I"$design_root/rtl" "$build/cells.v" $files "$here/port_faults_tb.sv" \
  > "$build/verilate.log" 2>&1 \
  || { grep -m5 "%Error" "$build/verilate.log"; finish "the bench did not verilate (see $build/verilate.log)"; }

echo "Compiling with $threads jobs"
make -s -j "$threads" -C "$build/obj" -f Vbench.mk OPT_FAST=-O2 OPT_GLOBAL=-O1 OBJCACHE= > "$build/compile.log" 2>&1 \
  || { tail -5 "$build/compile.log"; finish "the bench did not compile (see $build/compile.log)"; }
[ -x "$build/obj/bench" ] || finish "no bench binary in $build/obj"
echo "Built in $(($(date +%s) - started)) s"

# List the runs by fault, the longest first
# Every run starts from randomized flops, and the power-up cases take several seeds.
{
  echo "6 late +scenario=short_reset +verilator+seed+1"
  echo "6 early +scenario=short_reset +verilator+seed+2 +pulses=260 +first_start=2.0 +start_step=0.05 +held_needed=0"
  for seed in $(seq 1 12); do
    echo "1B seed$seed +scenario=status_run +verilator+seed+$((seed + 100))"
  done
  echo "4 seed1 +scenario=scan_request +verilator+seed+1"
  echo "2 seed1 +scenario=pready_reset +verilator+seed+1"
  for seed in $(seq 1 32); do
    echo "1A seed$seed +scenario=status_idle +verilator+seed+$seed"
  done
} > "$build/runs.list"

run() {
  local fault=$1 label=$2
  shift 2
  local log=$build/logs/$fault.$label.log
  local scenario=${1#+scenario=}
  timeout 300 "$build/obj/bench" +verilator+rand+reset+2 "$@" < /dev/null > "$log" 2>&1
  local status=$?
  if [ $status -eq 0 ] && grep -qx "SCENARIO $scenario PASS" "$log" && ! grep -q "%Error\|Assertion failed" "$log"; then
    echo "$fault $label PASS" > "$log.result"
    echo "  fault $fault $label: pass"
  else
    echo "$fault $label FAIL" > "$log.result"
    printf '  fault %s %s: FAIL (exit %s, see %s)\n%s\n' "$fault" "$label" "$status" "$log" \
      "$(grep -m4 "^ERROR\|SCENARIO .* FAIL\|%Error\|Assertion failed" "$log" | sed 's/^/    /')"
  fi
}

echo "Running $(wc -l < "$build/runs.list") runs, $threads at a time"
running=0
while read -r fault label plusargs; do
  if [ $running -ge "$threads" ]; then
    wait -n
    running=$((running - 1))
  fi
  run "$fault" "$label" $plusargs &
  running=$((running + 1))
done < "$build/runs.list"
wait

# Sum up by fault
failed=""
while read -r fault title; do
  total=$(grep -c "^$fault " "$build/runs.list")
  results=$(cat "$build"/logs/"$fault".*.log.result 2> /dev/null)
  passed=$(echo "$results" | grep -c " PASS$")
  bad=$(echo "$results" | awk '$3 == "FAIL" { printf " %s", $2 }')
  echo "Fault $fault, $title: $passed of $total runs pass"
  if [ "$passed" -ne "$total" ]; then
    failed="$failed, fault $fault (${bad# })"
  fi
done <<'EOF'
1A BIST_STATUS after power-up with no run
1B BIST_STATUS through runs and a trst_n pulse
2 apb_pready while presetn is asserted
4 BIST request with scan_mode set
6 short rst_n pulse under an APB read
EOF
echo "Finished in $(($(date +%s) - started)) s"
[ -n "$failed" ] && finish "${failed#, }"
echo "PORT FAULTS PASS"
