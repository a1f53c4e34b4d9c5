#!/usr/bin/env bash
# Show that the port comparison fails on damaged inputs
set -u

scratch=${CHECK_WORK:-build/checks/ports_bad}
python=${PYTHON_EXE:-python3}
export PORTS_REFERENCE_WORK=${PORTS_REFERENCE_WORK:-build/ports/reference}
missed=0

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
    echo "  caught: $(grep -m1 -- "$words" "$scratch/$name.log" | sed 's/^ *//')"
  fi
}

# Copy the design
rm -rf "$scratch"
mkdir -p "$scratch/tree"
cp -r rtl macros design.json "$scratch/tree/"

# Invert bm_handle[0] once, in the first cycle without a verdict 512 cycles after reset
# The bench reads bm_handle only with bm_valid, so only the port comparison can see this.
account=$scratch/tree/rtl/mcg_account.v
awk '
  /^    \/\/ Register the response, verdict and counter event/ {
    print "    reg [9:0] damage_cycle;"
    print "    reg       damage_done;"
    print "    wire      damage_now = damage_cycle[9] & ~damage_done & ~(ac_copy | ac_free);"
    print ""
    print "    always @(posedge clk) begin"
    print "        if (!reset_n) begin"
    print "            damage_cycle <= 10'"'"'d0;"
    print "            damage_done <= 1'"'"'b0;"
    print "        end else begin"
    print "            if (!damage_cycle[9])"
    print "                damage_cycle <= damage_cycle + 1'"'"'b1;"
    print "            if (damage_now)"
    print "                damage_done <= 1'"'"'b1;"
    print "        end"
    print "    end"
    print ""
  }
  { sub(/bm_handle <= ac_handle;/, "bm_handle <= ac_handle ^ {20'"'"'d0, damage_now};"); print }
' rtl/mcg_account.v > "$account"
if [ "$(diff rtl/mcg_account.v "$account" | grep -c '^>')" != 17 ]; then
  echo "PORTS BAD FAIL: could not damage bm_handle in the RTL copy"
  exit 1
fi
echo "Damaged copy in $scratch/tree: bm_handle[0] inverted in one cycle without a verdict"

# Compare the damaged copy on the cases bench
expect_failure verdict_handle "first difference at line" \
  PORTS_DESIGN=$scratch/tree PORTS_BENCHES=cases CHECK_WORK=$scratch/ports tests/ports/run.sh
grep "PORTS FAIL" "$scratch/verdict_handle.log" | sed "s/^/  /"

# Give the trace comparison a short, an empty and a missing trace
reference_trace=$PORTS_REFERENCE_WORK/cases/case=all.trace
if [ ! -s "$reference_trace" ]; then
  echo "PORTS BAD FAIL: no reference trace $reference_trace"
  exit 1
fi
head -n 1000 "$reference_trace" > "$scratch/short.trace"
: > "$scratch/empty.trace"
expect_failure short_trace "lines in the reference" \
  $python tests/ports/compare_ports.py short "$reference_trace" "$scratch/short.trace"
expect_failure empty_trace "has another header" \
  $python tests/ports/compare_ports.py empty "$reference_trace" "$scratch/empty.trace"
expect_failure missing_trace "cannot read" \
  $python tests/ports/compare_ports.py missing "$reference_trace" "$scratch/missing.trace"

if [ $missed -gt 0 ]; then
  echo "PORTS BAD FAIL: $missed cases were not caught"
  exit 1
fi
echo "PORTS BAD PASS: every case was caught"
