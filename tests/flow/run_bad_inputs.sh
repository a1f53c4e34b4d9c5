#!/usr/bin/env bash
# Show that each of the flow's own checks fails on a damaged input
set -u

build=${FLOW_BUILD:-build/flow}
scratch=$build/bad_inputs
mkdir -p "$scratch"
export FLOW_BUILD=$build FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} FLOW_THREADS=${FLOW_THREADS:-8}
export PLATFORM_DIR=$FLOW_HOME/platforms/asap7
run="openroad -exit -no_init -no_splash -threads $FLOW_THREADS"
missed=0

# Damage a database with tests/flow/damage.tcl
damage() {
  DAMAGE_KIND=$1 DAMAGE_SOURCE=$2 DAMAGE_TARGET=$scratch/$1.odb \
    $run -log "$scratch/damage_$1.log" tests/flow/damage.tcl > /dev/null || { echo "could not make $1"; exit 1; }
}

# Run a check that must fail and print the expected words
expect_failure() {
  local name=$1 words=$2
  shift 2
  echo "Case $name: expecting '$words'"
  if env "$@" > "$scratch/$name.log" 2>&1; then
    echo "  MISSED: the check passed"
    missed=$((missed + 1))
  elif ! grep -q -- "$words" "$scratch/$name.log"; then
    echo "  MISSED: the check failed without saying '$words'"
    missed=$((missed + 1))
  else
    echo "  caught: $(grep -m1 -- "$words" "$scratch/$name.log")"
  fi
}

# Constraints with a misnamed case analysis pin
sed 's/u_scan_mode_buf\.u_cell/u_scan_mode_buffer.u_cell/' constraints/func.sdc > "$scratch/misnamed.sdc"
expect_failure misnamed_pin "not found" \
  CHECK_MODE=func CHECK_SDC="$scratch/misnamed.sdc" $run flow/check_constraints.tcl

# Constraints that leave the verdict outputs without a budget
grep -v 'core_outputs$' constraints/ports.sdc > "$scratch/ports_without_verdicts.sdc"
sed "s|source constraints/ports.sdc|source $scratch/ports_without_verdicts.sdc|" constraints/func.sdc > "$scratch/unbudgeted.sdc"
expect_failure unconstrained_output "unconstrained endpoint" \
  CHECK_MODE=func CHECK_SDC="$scratch/unbudgeted.sdc" $run flow/check_constraints.tcl

# A macro moved onto its neighbour
damage overlapping_macro "$build/5_1_global_place.odb"
expect_failure overlapping_macro "overlaps" \
  CHECK_DATABASE="$scratch/overlapping_macro.odb" $run flow/check_layout.tcl

# A flop taken off its ground net
damage open_supply "$build/5_1_global_place.odb"
expect_failure open_supply "is not connected" \
  CHECK_DATABASE="$scratch/open_supply.odb" $run flow/check_layout.tcl

# A state bank turned the wrong way and a verdict pin on the north edge
damage turned_macro_and_moved_pin "$build/5_1_global_place.odb"
expect_failure turned_macro "is MY, not R0" \
  CHECK_DATABASE="$scratch/turned_macro_and_moved_pin.odb" $run flow/check_targets.tcl
expect_failure moved_pin "port bm_valid is on the north edge" \
  CHECK_DATABASE="$scratch/turned_macro_and_moved_pin.odb" $run flow/check_targets.tcl

# A floorplan with a third of its cells removed
damage thinned_floorplan "$build/3_scan.odb"
expect_failure low_utilization "utilization" \
  CHECK_FLOORPLAN="$scratch/thinned_floorplan.odb" $run flow/check_targets.tcl

# Flow settings with too few chains and signals on M8
printf 'set scan_chain_count 15\nset route_layer_max M8\n' > "$scratch/bad_settings.tcl"
expect_failure chain_count "scan chains, not 16" \
  CHECK_SETTINGS="$scratch/bad_settings.tcl" $run flow/check_targets.tcl
expect_failure signal_layers "not within M1 to M7" \
  CHECK_SETTINGS="$scratch/bad_settings.tcl" $run flow/check_targets.tcl

if [ $missed -gt 0 ]; then
  echo "$missed damaged inputs passed a check"
  exit 1
fi
echo "Every damaged input was caught"
