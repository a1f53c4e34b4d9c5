#!/usr/bin/env bash
# Show that each own check fails on a damaged input
set -u

database=${CHECK_DATABASE:-build/flow/6_final.odb}
floorplan=${CHECK_FLOORPLAN:-build/flow/3_scan.odb}
description=${SCAN_DESCRIPTION:-doc/scan_chains.txt}
threads=${CHECK_THREADS:-4}
python=${PYTHON_EXE:-python3}
scratch=build/checks/bad
run="openroad -exit -no_init -no_splash -threads 1"
missed=0
mkdir -p "$scratch"

for file in "$database" "$floorplan" "$description"; do
  if [ ! -f "$file" ]; then
    echo "BAD INPUTS FAIL: $file does not exist"
    exit 1
  fi
done

# Damage a copy of a database with tests/bad/damage.tcl
damage() {
  DAMAGE_KIND=$1 DAMAGE_SOURCE=$2 DAMAGE_TARGET=$scratch/$1.odb \
    $run -log "$scratch/damage_$1.log" tests/bad/damage.tcl > /dev/null
  if [ ! -f "$scratch/$1.odb" ] || [ "$scratch/$1.odb" -ot "$2" ]; then
    echo "BAD INPUTS FAIL: could not make $1"
    exit 1
  fi
}

# Run a check that must fail, and must say why
expect_failure() {
  local name=$1 words=$2
  shift 2
  echo "Case $name: expecting '$words'"
  if env "$@" > "$scratch/$name.log" 2>&1; then
    echo "  MISSED: the check passed"
    missed=$((missed + 1))
  elif ! grep -q -- "$words" "$scratch/$name.log"; then
    echo "  MISSED: the check failed without saying '$words' (see $scratch/$name.log)"
    missed=$((missed + 1))
  else
    echo "  caught: $(grep -m1 -- "$words" "$scratch/$name.log")"
  fi
}

echo "Damaging copies of $database and $floorplan in $scratch"
rm -f "$scratch"/*.odb
damage skip_flop "$database"
damage bist_gate "$database"
damage short_chain "$database"
damage slvt_swap "$database"
damage open_scan_enable "$database"
damage remove_cells "$floorplan"
damage spare_gap "$database"
damage spare_swap "$database"
damage filler_move "$database"
damage cell_swap "$database"
damage leaf_move "$database"

# Scan shift: a missing database, a chain one flop short, bist_mode without its scan gate,
# and a description that leaves out a chain's last flop
expect_failure scan_missing_database "does not exist" \
  CHECK_DATABASE=$scratch/missing.odb CHECK_WORK=$scratch/scan_missing tests/scan_shift/run.sh
expect_failure scan_skipped_flop "FAIL: chain 5:" \
  CHECK_DATABASE=$scratch/skip_flop.odb CHECK_THREADS=$threads CHECK_WORK=$scratch/scan_skip_flop \
  tests/scan_shift/run.sh
expect_failure scan_bist_gate "FAIL: bist_mode is 1" \
  CHECK_DATABASE=$scratch/bist_gate.odb CHECK_THREADS=$threads CHECK_WORK=$scratch/scan_bist_gate \
  tests/scan_shift/run.sh
awk 'BEGIN { chain = 0 }
     /^chain / { chain = ($2 == 3) }
     chain && /^  length/ { sub(/[0-9]+$/, $2 - 1) }
     chain && /^  [0-9]+  / { if (last != "") print last; last = $0; next }
     chain && /polarity/ { sub(/true$/, "was_true"); sub(/inverted$/, "true"); sub(/was_true$/, "inverted") }
     { print }' "$description" > "$scratch/short_description.txt"
expect_failure scan_short_description "FAIL: chain 3:" \
  CHECK_DATABASE=$database SCAN_DESCRIPTION=$scratch/short_description.txt CHECK_THREADS=$threads \
  CHECK_WORK=build/checks/scan_shift tests/scan_shift/run.sh

# Four-state: the sweep's reset removed from an RTL copy, and a missing database
rm -rf "$scratch/rtl"
cp -r rtl "$scratch/rtl"
sed -i '/Step the sweep address/,/end else/ s/if (!reset_n || clear) begin/if (clear) begin/' "$scratch/rtl/mcg_intake.v"
if [ "$(diff rtl/mcg_intake.v "$scratch/rtl/mcg_intake.v" | grep -c '^>')" != 1 ]; then
  echo "BAD INPUTS FAIL: could not remove the sweep's reset from the RTL copy"
  exit 1
fi
expect_failure four_state_sweep_reset "FAIL: eg_cpy_ready is x" \
  FOUR_STATE_RTL=$scratch/rtl CHECK_WORK=$scratch/four_state_rtl tests/four_state/run.sh rtl
expect_failure four_state_missing_database "does not exist" \
  CHECK_DATABASE=$scratch/missing.odb CHECK_WORK=$scratch/four_state_missing tests/four_state/run.sh netlist

# Targets: unbalanced chains, a flop without scan_en, too many SLVT cells, a sparse floorplan, a missing database
expect_failure targets_unbalanced "chain lengths differ by 7" \
  CHECK_DATABASE=$scratch/short_chain.odb CHECK_FLOORPLAN=$floorplan $run tests/targets/check_final.tcl
expect_failure targets_scan_enable "do not take scan_en" \
  CHECK_DATABASE=$scratch/open_scan_enable.odb CHECK_FLOORPLAN=$floorplan $run tests/targets/check_final.tcl
expect_failure targets_slvt "FAIL: SLVT share" \
  CHECK_DATABASE=$scratch/slvt_swap.odb CHECK_FLOORPLAN=$floorplan $run tests/targets/check_final.tcl
expect_failure targets_utilization "FAIL: utilization" \
  CHECK_DATABASE=$database CHECK_FLOORPLAN=$scratch/remove_cells.odb $run tests/targets/check_final.tcl
expect_failure targets_missing_database "does not exist" \
  CHECK_DATABASE=$scratch/missing.odb CHECK_FLOORPLAN=$floorplan $run tests/targets/check_final.tcl

# Spares: three columns of clusters gone, one spare swapped to RVT, a missing database
expect_failure spares_gap "spare within 15.0 um" \
  CHECK_DATABASE=$scratch/spare_gap.odb CHECK_WORK=$scratch/spares_gap tests/spares/run.sh
expect_failure spares_swap "FAIL: spare_1_10_nand2_1 is NAND2x2_ASAP7_75t_R" \
  CHECK_DATABASE=$scratch/spare_swap.odb CHECK_WORK=$scratch/spares_swap tests/spares/run.sh
expect_failure spares_missing_database "does not exist" \
  CHECK_DATABASE=$scratch/missing.odb CHECK_WORK=$scratch/spares_missing tests/spares/run.sh

# Base layers: one filler moved a site, one cell swapped to SLVT, a missing digest
expect_failure base_layers_filler "BASE LAYERS FAIL: 2 lines" \
  CHECK_DATABASE=$scratch/filler_move.odb CHECK_WORK=$scratch/base_filler tests/spares/base_layers.sh
expect_failure base_layers_swap "BASE LAYERS FAIL: 2 lines" \
  CHECK_DATABASE=$scratch/cell_swap.odb CHECK_WORK=$scratch/base_swap tests/spares/base_layers.sh
expect_failure base_layers_missing_digest "does not exist" \
  CHECK_DATABASE=$database BASE_DIGEST=$scratch/missing.txt CHECK_WORK=$scratch/base_missing \
  tests/spares/base_layers.sh

# Clock leaves: one leaf buffer 30 um from its registers, a leaf line cut short, a column gone, an empty file,
# a missing database
expect_failure clock_leaves_far "CLOCK LEAVES FAIL: leaf drivers over" \
  CHECK_DATABASE=$scratch/leaf_move.odb CHECK_WORK=$scratch/clock_leaves_far tests/clock_leaves/run.sh
leaves=$scratch/clock_leaves_far/clock_leaves.tsv
cells=$scratch/clock_leaves_far/clock_cells.tsv
sed '3s/\t[^\t]*$//' "$leaves" > "$scratch/leaves_cut.tsv"
cut -f 1-12 "$leaves" > "$scratch/leaves_without_distance.tsv"
: > "$scratch/leaves_empty.tsv"
expect_failure clock_leaves_cut_line "fields, the header names" \
  $python tests/clock_leaves/check_leaves.py "$scratch/leaves_cut.tsv" "$cells"
expect_failure clock_leaves_missing_column "has no column distance_um" \
  $python tests/clock_leaves/check_leaves.py "$scratch/leaves_without_distance.tsv" "$cells"
expect_failure clock_leaves_empty "is empty" \
  $python tests/clock_leaves/check_leaves.py "$scratch/leaves_empty.tsv" "$cells"
expect_failure clock_leaves_missing_database "does not exist" \
  CHECK_DATABASE=$scratch/missing.odb CHECK_WORK=$scratch/clock_leaves_missing tests/clock_leaves/run.sh

# IR: no report, a report without the drop, and a drop that is over the limit once scaled
echo '{"name": "skyros_mcg", "figures": {"power_mw": 40.0}}' > "$scratch/report_without_drop.json"
echo '{"name": "skyros_mcg", "figures": {"power_mw": 40.0, "ir_drop_pct": 2.5}}' > "$scratch/report_high_drop.json"
expect_failure ir_missing_report "cannot read" $python tests/ir/check_ir.py "$scratch/missing.json"
expect_failure ir_missing_figure "no figure ir_drop_pct" $python tests/ir/check_ir.py "$scratch/report_without_drop.json"
expect_failure ir_high_drop "is over 3.0%" $python tests/ir/check_ir.py "$scratch/report_high_drop.json"

if [ $missed -gt 0 ]; then
  echo "BAD INPUTS FAIL: $missed cases were not caught"
  exit 1
fi
echo "BAD INPUTS PASS: every case was caught"
