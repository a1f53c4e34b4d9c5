#!/usr/bin/env bash
# Synchronizer wrapper check on the RTL of a design tree
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
checkout=$(cd "$here/../.." && pwd)
design_root=${1:-${SYNC_WRAPPERS_DESIGN:-$checkout}}
work=${SYNC_WRAPPERS_WORK:-$checkout/build/sync_wrappers}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
python=${PYTHON_EXE:-python3}
started=$(date +%s)

finish() {
  echo "SYNC WRAPPERS FAIL: $1"
  exit 1
}

for tool in yosys timeout sha256sum "$python"; do
  command -v "$tool" > /dev/null || finish "$tool is not installed"
done
[ -d "$design_root" ] || finish "design root $design_root does not exist"
design_root=$(cd "$design_root" && pwd)
[ -f "$design_root/design.json" ] || finish "no design.json in $design_root"

# Read the top, the RTL list, the macros and the platform of the design
read_design() {
  "$python" -c "import json, sys; d = json.load(open(sys.argv[1])); print($1)" "$design_root/design.json"
}
top=$(read_design "d['top']") || finish "design.json names no top"
sources=$(read_design "' '.join(d['files'])") || finish "design.json lists no RTL"
includes=$(read_design "' '.join(d.get('inc', []))") || finish "cannot read the include list of design.json"
macros=$(read_design "' '.join(d['macros'])") || finish "design.json lists no macros"
platform=$(read_design "d['platform']") || finish "design.json names no platform"
[ -n "$sources" ] || finish "design.json lists no RTL"
files=""
for file in $sources; do
  [ -f "$design_root/$file" ] || finish "$design_root/$file does not exist"
  files="$files $design_root/$file"
done
include_flags=""
for folder in $includes; do
  include_flags="$include_flags -I $design_root/$folder"
done

# Take the wrappers' cells and the macros from the platform's Liberty, as black boxes
# The wrappers instantiate RVT cells, whose pins and arcs are the same at every corner, so one corner serves.
libraries=$flow_home/platforms/$platform/lib/NLDM
[ -d "$libraries" ] || finish "no Liberty folder $libraries"
build=$work/$(printf '%s' "$design_root" | sha256sum | cut -c1-12)
rm -rf "$build"
mkdir -p "$build"
: > "$build/liberty.list"
for library in "$libraries"/asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib* "$libraries"/asap7sc7p5t_INVBUF_RVT_TT_nldm_*.lib*; do
  [ -f "$library" ] || finish "no standard cell Liberty $library"
  echo "$library" >> "$build/liberty.list"
done
for macro in $macros; do
  [ -f "$libraries/$macro.lib" ] || finish "no Liberty for macro $macro in $libraries"
  echo "$libraries/$macro.lib" >> "$build/liberty.list"
done
echo "Design $design_root, top $top, build in $build"

# Elaborate with the hierarchy kept, note it, then flatten to single-bit gates
# read_slang flattens unless told otherwise, and the wrapper instances must be found before flattening.
cat > "$build/elaborate.ys" <<EOF
read_liberty -lib $(tr '\n' ' ' < "$build/liberty.list")
read_slang --threads 1 --keep-hierarchy --top $top $include_flags $files
hierarchy -check -top $top
proc
check -assert
write_json $build/hierarchy.json
setattr -mod -unset keep_hierarchy
flatten -noscopeinfo
techmap
check -assert
write_json $build/netlist.json
EOF
echo "Elaborating $(echo $sources | wc -w) RTL files with Yosys"
timeout 300 yosys -q -l "$build/yosys.log" -s "$build/elaborate.ys" > /dev/null 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -m5 -i "error" "$build/yosys.log"
  finish "Yosys stopped with status $status (see $build/yosys.log)"
fi
[ -s "$build/hierarchy.json" ] && [ -s "$build/netlist.json" ] || finish "Yosys wrote no netlist (see $build/yosys.log)"
echo "Elaborated in $(($(date +%s) - started)) s"

# Trace the clocks and the crossings
timeout 300 "$python" "$here/check_crossings.py" "$design_root" "$build/hierarchy.json" "$build/netlist.json" \
  "$build/liberty.list" 2>&1 | tee "$build/crossings.log"
status=${PIPESTATUS[0]}
verdict=$(tail -1 "$build/crossings.log")
[ $status -eq 0 ] && [ "$verdict" = "SYNC WRAPPERS PASS" ] && exit 0
case $verdict in
  "SYNC WRAPPERS FAIL: "*) exit 1 ;;
esac
finish "the trace stopped with status $status (see $build/crossings.log)"
