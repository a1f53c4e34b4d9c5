#!/usr/bin/env bash
# Clock leaf check on the final database
set -uo pipefail

database=${CHECK_DATABASE:-build/flow/6_final.odb}
work=${CHECK_WORK:-build/checks/clock_leaves}
python=${PYTHON_EXE:-python3}

finish() {
  echo "CLOCK LEAVES FAIL: $1"
  exit 1
}

[ -f "$database" ] || finish "database $database does not exist"
command -v openroad > /dev/null || finish "openroad is not installed"
mkdir -p "$work"
rm -f "$work/clock_leaves.tsv" "$work/clock_cells.tsv" "$work/tree.log"

# Trace the clock nets
echo "Tracing the clock tree of $database into $work"
POWER_DATABASE=$database POWER_TREE_DIR=$work \
  openroad -exit -no_init -no_splash -threads 1 -log "$work/tree.log" flow/power_tree.tcl > /dev/null
grep -q "^TREE DONE" "$work/tree.log" || { tail -5 "$work/tree.log"; finish "the tree trace stopped"; }
grep "^Clock cells" "$work/tree.log"

# Measure the leaves
"$python" tests/clock_leaves/check_leaves.py "$work/clock_leaves.tsv" "$work/clock_cells.tsv"
