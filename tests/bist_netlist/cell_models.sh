#!/usr/bin/env bash
# Run-time copy of the kit's cell models in every threshold flavour
set -euo pipefail

out=${1:?usage: cell_models.sh OUTPUT.v}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
model_dir=$flow_home/platforms/asap7/verilog/stdcell

# Find the RVT models of each family
sources=""
for family in AO INVBUF OA SEQ SIMPLE; do
  file=$(ls "$model_dir"/asap7sc7p5t_${family}_RVT_TT_*.v 2>/dev/null | head -1)
  if [ -z "$file" ]; then
    echo "FAIL: no $family cell models in $model_dir"
    exit 1
  fi
  sources="$sources $file"
done
mkdir -p "$(dirname "$out")"
echo "Writing cell models from $model_dir to $out"

# Keep the first copy of each primitive, which every family file repeats.
# Delay the flop and latch outputs by 10 ps: the models have no delays, and without one a flop late in the
# clock tree's delta cycles would take the new value of a flop early in them.
awk '
  /^primitive / { name = $2; sub(/\(.*/, "", name); skip = (name in seen); seen[name] = 1 }
  !skip { sub(/^\tbuf \(Q/, "\tbuf #0.01 (Q"); print }
  /^endprimitive/ { skip = 0 }
' $sources > "$out.rvt"

# Rename the modules for the LVT and SLVT flavours, whose functions are the same
{
  cat "$out.rvt"
  for flavour in L SL; do
    awk '/^primitive /{skip = 1} !skip{print} /^endprimitive/{skip = 0}' "$out.rvt" \
      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g"
  done
} > "$out"
rm -f "$out.rvt"
echo "Wrote $(grep -c '^module' "$out") cell models"
