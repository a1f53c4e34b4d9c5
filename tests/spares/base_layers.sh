#!/usr/bin/env bash
# Compare a database's base layers with a committed digest
set -euo pipefail

database=${CHECK_DATABASE:-build/flow/6_final.odb}
digest=${BASE_DIGEST:-doc/base_layers.txt}
work=${CHECK_WORK:-build/checks/base_layers}
python=${PYTHON_EXE:-python3}
mkdir -p "$work"

for file in "$database" "$digest"; do
  if [ ! -f "$file" ]; then
    echo "BASE LAYERS FAIL: $file does not exist"
    exit 1
  fi
done

echo "Dumping $database and digesting its base layers"
DUMP_DATABASE=$database DUMP_OUTPUT=$work/dump.tsv FLOW_BUILD=$work \
  openroad -exit -no_init -no_splash -threads 1 -log "$work/dump.log" flow/base_dump.tcl > /dev/null
"$python" flow/base_records.py "$work/dump.tsv" "$work/spare_inventory.txt" "$work/base_layers.txt"

# Compare every line but the comments, and name the rows that differ
if diff <(grep -v '^#' "$digest") <(grep -v '^#' "$work/base_layers.txt") > "$work/differences.txt"; then
  echo "BASE LAYERS PASS: $database matches $digest in $(grep -vc '^#' "$digest") lines"
  exit 0
fi
grep '^>' "$work/differences.txt" | head -20 | while read -r _ name rest; do
  echo "FAIL: $name differs: $rest"
done
echo "BASE LAYERS FAIL: $(grep -c '^>' "$work/differences.txt") lines of $database differ from $digest"
exit 1
