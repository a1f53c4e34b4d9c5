#!/usr/bin/env bash
# Spare cell check on the final database
set -euo pipefail

database=${CHECK_DATABASE:-build/flow/6_final.odb}
work=${CHECK_WORK:-build/checks/spares}
python=${PYTHON_EXE:-python3}
mkdir -p "$work"

if [ ! -f "$database" ]; then
  echo "SPARES FAIL: $database does not exist"
  exit 1
fi

echo "Dumping $database"
DUMP_DATABASE=$database DUMP_OUTPUT=$work/dump.tsv FLOW_BUILD=$work \
  openroad -exit -no_init -no_splash -threads 1 -log "$work/dump.log" flow/base_dump.tcl > /dev/null
"$python" tests/spares/check_spares.py "$work/dump.tsv" 15.0
