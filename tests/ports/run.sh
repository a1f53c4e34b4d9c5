#!/usr/bin/env bash
# Port comparison against the ungated reference
set -uo pipefail

reference=${PORTS_REFERENCE:-a206e17}
design_root=${PORTS_DESIGN:-.}
work=${CHECK_WORK:-build/ports}
benches=${PORTS_BENCHES:-cases main}
compare=${PORTS_COMPARE:-1}
threads=${CHECK_THREADS:-3}
python=${PYTHON_EXE:-python3}
here=$(dirname "$0")
started=$(date +%s)

finish() {
  echo "PORTS FAIL: $1"
  exit 1
}

for tool in verilator make git yosys prlimit; do
  command -v $tool > /dev/null || finish "$tool is not installed"
done
for file in design.json signoff/skyros_mcg.block.toml "$design_root/design.json"; do
  [ -f "$file" ] || finish "$file does not exist"
done
for bench in $benches; do
  case $bench in
    main|cases) ;;
    *) finish "unknown bench $bench (main or cases)" ;;
  esac
done
mkdir -p "$work"

# Take the runs from the design and the cases bench from the sign-off configuration
read_runs() {
  $python - "$1" <<'EOF'
import json, sys, tomllib
design = json.load(open("design.json"))
config = tomllib.load(open("signoff/skyros_mcg.block.toml", "rb"))
period = design["clocks"][0]["period_ns"]
if sys.argv[1] == "main":
    print(design["bench"]["top"], " ".join(design["bench"]["files"]))
    for plusargs in design["bench"]["plusargs"]:
        print(plusargs, f"+period_ns={period}")
else:
    extra = config["extra_bench"]
    if len(extra) != 1:
        sys.exit(f"expected one extra bench, found {len(extra)}")
    print(extra[0]["top"], " ".join(extra[0]["files"]))
    for plusargs in extra[0]["plusargs"]:
        print(plusargs, f"+period_ns={period}")
EOF
}
read_runs main > "$work/main.runs" || finish "cannot read the bench runs from design.json"
read_runs cases > "$work/cases.runs" || finish "cannot read the extra bench from signoff/skyros_mcg.block.toml"
if [ "$compare" = 0 ]; then
  echo "Running the benches ($benches) on $design_root"
else
  echo "Comparing $design_root with $reference on the benches ($benches)"
fi

# Fingerprint the inputs of each bench's reference traces
# A reference bench is rebuilt only when the commit, the bench, the probe or the tools change.
reference_work=${PORTS_REFERENCE_WORK:-$work/reference}
fingerprint() {
  {
    git rev-parse "$reference^{commit}" || echo "no commit $reference"
    grep -h "localparam .* \(ID_VALUE\|IDCODE_VALUE\) = " "$design_root"/rtl/*.v
    verilator --version
    cat "$work/$1.runs" tb/* tests/cases_tb.sv tests/cases/* "$here/port_probe.sv" "$0" "$here/reference_mends.patch" \
      tests/scan_shift/clock_gate.v tests/scan_shift/cell_models.sh
  } 2>&1 | sha256sum | cut -d' ' -f1
}
reused=""
for bench in $benches; do
  if [ "$compare" = 0 ]; then
    reused="$reused $bench"
  elif [ -f "$reference_work/$bench/stamp" ] && [ "$(cat "$reference_work/$bench/stamp")" = "$(fingerprint $bench)" ]; then
    reused="$reused $bench"
    echo "Reusing the reference traces of the $bench bench in $reference_work/$bench (same inputs)"
  fi
done

# Extract the reference RTL and macro models
# With PORTS_COMPARE=0 only the design's runs are built and run, for a check that needs no reference.
if [ "$compare" != 0 ]; then
  rm -rf "$reference_work/tree"
  mkdir -p "$reference_work/tree"
  git archive "$reference" rtl macros design.json | tar -x -C "$reference_work/tree" \
    || finish "cannot extract rtl, macros and design.json of $reference"
  echo "Reference $(git rev-parse --short "$reference") extracted to $reference_work/tree"

  # Apply the port-fault mends, which change behaviour at the ports on purpose
  mends=${PORTS_REFERENCE_PATCH-$here/reference_mends.patch}
  if [ -n "$mends" ]; then
    [ -f "$mends" ] || finish "$mends does not exist"
    patch --batch --forward --silent -p1 -d "$reference_work/tree" < "$mends" 2>&1 \
      || finish "cannot apply $mends to the reference"
    echo "Reference patched with $mends"
  fi

  # Give the reference the design's version fields, so that the ID and IDCODE reads compare equal
  for field in ID_VALUE IDCODE_VALUE; do
    file=$(grep -l "localparam .* $field = " "$design_root"/rtl/*.v | head -1)
    [ -n "$file" ] || finish "no $field in the design's RTL"
    line=$(grep -m1 "localparam .* $field = " "$file")
    target="$reference_work/tree/rtl/$(basename "$file")"
    grep -q "localparam .* $field = " "$target" || finish "no $field in the reference's $(basename "$file")"
    FIELD_LINE="$line" $python - "$target" "$field" <<'EOF2' || finish "cannot set $field in the reference"
import os, re, sys
path, field = sys.argv[1], sys.argv[2]
text = open(path).read()
new, count = re.subn(r"^.*localparam .* " + field + r" = .*$", lambda m: os.environ["FIELD_LINE"], text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"{field} not found in {path}")
open(path, "w").write(new)
EOF2
    echo "Reference $field set to the design's: $(echo "$line" | sed 's/^ *//')"
  done
fi
rm -rf "$work/design"

# Write the kit's cell models
tests/scan_shift/cell_models.sh "$work/cells.v" > "$work/cells.log" 2>&1 || { cat "$work/cells.log"; finish "no cell models"; }

# Verilate one bench on one side with sign-off's flags
verilate() {
  local root=$1 bench=$2 obj=$3
  local top files sources macros
  read -r top files < "$work/$bench.runs"
  sources=$($python -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$root/design.json") \
    || return 1
  macros=$($python -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['macros']))" "$root/design.json") \
    || return 1
  rm -rf "$obj"
  mkdir -p "$obj"
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$obj/obj" --cc --main --exe \
    --prefix Vbench --top-module "$top" -o bench --x-initial unique --x-assign unique --output-groups 4 \
    --output-split-cfuncs 1000 -Itb -I"$root/rtl" -I"$root" "$work/cells.v" \
    $(for macro in $macros; do echo "$root/macros/$macro.v"; done) \
    $(for file in $sources; do echo "$root/$file"; done) \
    $files "$here/port_probe.sv" > "$obj/build.log" 2>&1
}

# List the builds
: > "$work/builds.list"
for bench in $benches; do
  case " $reused " in
    *" $bench "*) ;;
    *) echo "reference $reference_work/tree $bench $reference_work/$bench" >> "$work/builds.list" ;;
  esac
  echo "design $design_root $bench $work/design/$bench" >> "$work/builds.list"
done

# Verilate every bench, a few at a time
rm -f "$work/failed"
running=0
while read -r side root bench obj; do
  if [ $running -ge "$threads" ]; then
    wait -n
    running=$((running - 1))
  fi
  echo "Verilating the $bench bench on the $side RTL ($root)"
  { verilate "$root" $bench "$obj" || { echo "  the $bench bench on the $side RTL did not verilate (see $obj/build.log)";
    touch "$work/failed"; }; } &
  running=$((running + 1))
done < "$work/builds.list"
wait
[ -f "$work/failed" ] && finish "a bench did not verilate"

# Compile the models under one job server
{
  printf 'all:'
  awk '{ printf " %s/obj/bench", $4 }' "$work/builds.list"
  printf '\n'
  awk '{ printf "%s/obj/bench:\n\t+$(MAKE) -s -C %s/obj -f Vbench.mk OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > %s/compile.log 2>&1\n", $4, $4, $4 }' \
    "$work/builds.list"
} > "$work/compile.mk"
echo "Compiling $(wc -l < "$work/builds.list") models with $threads jobs"
make -s -j "$threads" -f "$work/compile.mk" all || finish "a bench did not compile (see compile.log under $work)"
echo "Built in $(($(date +%s) - started)) s"

# Run one bench run with the probe's trace
run() {
  local side=$1 obj=$2 name=$3
  shift 3
  local log=$obj/$name.log
  prlimit --core=0 --stack=1000000000 "$obj/obj/bench" +verilator+seed+1 "$@" +port_trace="$obj/$name.trace" < /dev/null \
    > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -qx "BENCH PASS" "$log" || grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    # Print the lines of one run together, since the runs share the terminal
    printf '  %s %s: run failed (exit %s, see %s)\n%s\n' "$side" "$name" "$status" "$log" \
      "$(grep -m3 "BENCH FAIL\|%Error\|Assertion failed" "$log" | sed 's/^/    /')"
    return 1
  fi
  echo "  $side $name: BENCH PASS"
}

# List the runs
: > "$work/runs.list"
for bench in $benches; do
  tail -n +2 "$work/$bench.runs" | while read -r plusargs; do
    name=$(echo "$plusargs" | sed 's/ *+period_ns=[^ ]*//; s/^+//; s/ +/,/g')
    case " $reused " in
      *" $bench "*) ;;
      *) echo "reference $reference_work/$bench $name $plusargs" ;;
    esac
    echo "design $work/design/$bench $name $plusargs"
  done
done >> "$work/runs.list"

# Run them, a few at a time
running=0
echo "Running $(wc -l < "$work/runs.list") runs, $threads at a time"
while read -r side obj name plusargs; do
  if [ $running -ge "$threads" ]; then
    wait -n
    running=$((running - 1))
  fi
  { run $side "$obj" "$name" $plusargs || touch "$work/failed"; } &
  running=$((running + 1))
done < "$work/runs.list"
wait
[ -f "$work/failed" ] && finish "a run failed"
if [ "$compare" = 0 ]; then
  echo "PORTS RUNS PASS: every run passed, no comparison made ($(($(date +%s) - started)) s)"
  exit 0
fi
for bench in $benches; do
  fingerprint $bench > "$reference_work/$bench/stamp"
done

# Compare the traces line by line
echo "Comparing traces"
differences=0
compared=0
for bench in $benches; do
  tail -n +2 "$work/$bench.runs" | sed 's/ *+period_ns=[^ ]*//; s/^+//; s/ +/,/g' > "$work/$bench.names"
  while read -r name; do
    compared=$((compared + 1))
    $python "$here/compare_ports.py" "$name" "$reference_work/$bench/$name.trace" "$work/design/$bench/$name.trace" \
      || differences=$((differences + 1))
  done < "$work/$bench.names"
done
seconds=$(($(date +%s) - started))
if [ $differences -ne 0 ]; then
  finish "$differences of $compared runs differ at the ports ($seconds s)"
fi
echo "PORTS PASS: every port equal at every clock edge of $compared runs ($seconds s)"
