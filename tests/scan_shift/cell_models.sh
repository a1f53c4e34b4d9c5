#!/usr/bin/env bash
# Gate-level cell models from the kit's Liberty
set -euo pipefail

out=${1:?usage: cell_models.sh OUTPUT.v}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
library_dir=$flow_home/platforms/asap7/lib/NLDM

# Read every flavour at the typical corner, since only the functions are used
script=""
for vt in LVT RVT SLVT; do
  for family in AO INVBUF OA SEQ SIMPLE; do
    file=$(ls "$library_dir"/asap7sc7p5t_${family}_${vt}_TT_nldm_2*.lib* 2>/dev/null | head -1)
    if [ -z "$file" ]; then
      echo "FAIL: no $family $vt typical Liberty in $library_dir"
      exit 1
    fi
    script="$script read_liberty -ignore_miss_func $file;"
  done
done

# Write the models, then the clock gates, which the reader skips
echo "Writing cell models from $library_dir to $out"
mkdir -p "$(dirname "$out")"
TMPDIR=/tmp yosys -q -p "$script write_verilog -noattr $out.cells"
cat "$out.cells" "$(dirname "$0")/clock_gate.v" > "$out"
rm -f "$out.cells"
echo "Wrote $(grep -c '^module' "$out") cell models"
