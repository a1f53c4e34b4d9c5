#!/usr/bin/env bash
# Show that a memory wrapper's gate assertion fires in the fixed bench
set -u

scratch=${CHECK_WORK:-build/checks/gate_assertion}
benches=${GATE_ASSERTION_BENCHES:-cases}
missed=0
rm -rf "$scratch"
mkdir -p "$scratch"

# Copy the design
copy_design() {
  rm -rf "$scratch/$1"
  mkdir -p "$scratch/$1/tree"
  cp -r rtl macros design.json "$scratch/$1/tree/"
}

# Run the fixed bench on a copy, which must stop on a wrapper's assertion
expect_assertion() {
  local name=$1 words=$2
  echo "Case $name: running the $benches bench, expecting '$words'"
  if PORTS_DESIGN=$scratch/$name/tree PORTS_BENCHES=$benches PORTS_COMPARE=0 CHECK_WORK=$scratch/$name/ports \
    tests/ports/run.sh > "$scratch/$name.log" 2>&1; then
    echo "  MISSED: the bench passed on the damaged copy"
    missed=$((missed + 1))
  elif ! grep -q "$words" "$scratch/$name.log"; then
    echo "  MISSED: the bench failed without '$words' (see $scratch/$name.log)"
    missed=$((missed + 1))
  else
    grep "run failed\|Assertion failed" "$scratch/$name.log" | sed 's/^ */  /'
  fi
}

# Open state bank 1's read gate one cycle late
# Every read of the bank then falls in a cycle whose gate is still closed, unless the bank was open the cycle before.
copy_design late_gate
meter=$scratch/late_gate/tree/rtl/mcg_meter.v
awk '
  /^    mem_rf_128x64 u_state0 \(/ {
    print "    reg bank_open_late;"
    print ""
    print "    always @(posedge clk) begin"
    print "        bank_open_late <= ds_bank_open[1];"
    print "    end"
    print ""
  }
  { sub(/\.rd_gate    \(ds_bank_open\[1\]\)/, ".rd_gate    (bank_open_late)"); print }
' rtl/mcg_meter.v > "$meter"
if [ "$(diff rtl/mcg_meter.v "$meter" | grep -c '^>')" != 7 ]; then
  echo "GATE ASSERTION FAIL: could not delay state bank 1's read gate in the RTL copy"
  exit 1
fi
expect_assertion late_gate "Assertion failed in .*u_meter.u_state1"

# Leave the waiting refresh out of the state banks' superset
# The fixed bench passes on this copy with assertions off, and its ports equal the reference's, so only the
# assertion can see that a refresh reads a bank whose clock is stopped.
copy_design no_refresh
intake=$scratch/no_refresh/tree/rtl/mcg_intake.v
sed -i "s/wire refresh_waiting = refresh_due | refresh_forced;/wire refresh_waiting = 1'b0;/" "$intake"
if [ "$(diff rtl/mcg_intake.v "$intake" | grep -c '^>')" != 1 ]; then
  echo "GATE ASSERTION FAIL: could not remove the refresh from ds_bank_open in the RTL copy"
  exit 1
fi
expect_assertion no_refresh "Assertion failed in .*u_meter.u_state"

if [ $missed -gt 0 ]; then
  echo "GATE ASSERTION FAIL: $missed cases were not caught"
  exit 1
fi
echo "GATE ASSERTION PASS: the assertion fired on every damaged gate enable"
