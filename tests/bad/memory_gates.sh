#!/usr/bin/env bash
# Show that the memory gate bench fails on damaged gate enables
set -u

scratch=${CHECK_WORK:-build/checks/memory_gates_bad}
missed=0
rm -rf "$scratch"
mkdir -p "$scratch"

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
    grep -m1 "^MEMORY GATES FAIL" "$scratch/$name.log" | sed 's/^/  /'
  fi
}

# Copy the design and change one line of one file
damage() {
  local name=$1 file=$2 from=$3 to=$4
  rm -rf "$scratch/$name"
  mkdir -p "$scratch/$name"
  cp -r rtl macros "$scratch/$name/"
  sed -i "s/$from/$to/" "$scratch/$name/$file"
  if [ "$(diff "$file" "$scratch/$name/$file" | grep -c '^>')" != 1 ]; then
    echo "MEMORY GATES BAD FAIL: could not damage $file for $name"
    exit 1
  fi
}

# Close counter bank 1's read gate while the event two ahead is of the same session
# The read data is then unused, since the word comes from forwarding, so only the pulse check can see it.
damage forwarded_read rtl/mcg_counters.v '\.rd_gate    (read_enable\[1\])' '.rd_gate    (read_enable[1] \& ~a_match[1])'
expect_failure forwarded_read_pulses "counter bank 1 rclk access without a clock pulse" \
  MEMORY_GATES_DESIGN=$scratch/forwarded_read MEMORY_GATES_PLUSARGS=+verilator+noassert \
  CHECK_WORK=$scratch/forwarded_read/work tests/memory_gates/run.sh
expect_failure forwarded_read_assertion "Assertion failed in memory_gates_tb.u_counters.u_count1" \
  MEMORY_GATES_DESIGN=$scratch/forwarded_read CHECK_WORK=$scratch/forwarded_read/work tests/memory_gates/run.sh

# Close the FIFO read gate in every cycle with a write
damage fifo_read rtl/mem_rf_32x46.v ': rd_gate;' ': rd_gate \& ~wr_en;'
expect_failure fifo_read_pulses "FIFO rclk access without a clock pulse" \
  MEMORY_GATES_DESIGN=$scratch/fifo_read MEMORY_GATES_PLUSARGS=+verilator+noassert \
  CHECK_WORK=$scratch/fifo_read/work tests/memory_gates/run.sh
expect_failure fifo_read_data "FIFO read of address" \
  MEMORY_GATES_DESIGN=$scratch/fifo_read MEMORY_GATES_PLUSARGS=+verilator+noassert \
  CHECK_WORK=$scratch/fifo_read/work tests/memory_gates/run.sh

# Lose counter bank 2's write clock when two events of one session follow each other
damage lost_write rtl/mcg_counters.v '\.wr_gate    (write_enable\[2\])' '.wr_gate    (write_enable[2] \& ~(c_valid \&\& c_session == d_session))'
expect_failure lost_write_pulses "counter bank 2 wclk access without a clock pulse" \
  MEMORY_GATES_DESIGN=$scratch/lost_write MEMORY_GATES_PLUSARGS=+verilator+noassert \
  CHECK_WORK=$scratch/lost_write/work tests/memory_gates/run.sh

# Give one state bank a wrapper of its own with one change, as sign-off's mutants of that instance do
mutate_state_bank() {
  local name=$1 instance=$2 from=$3 to=$4
  local meter=$scratch/$name/rtl/mcg_meter.v
  rm -rf "$scratch/$name"
  mkdir -p "$scratch/$name"
  cp -r rtl macros "$scratch/$name/"
  sed -i "s/mem_rf_128x64 $instance (/mem_rf_128x64_$name $instance (/" "$meter"
  sed "s/^module mem_rf_128x64 (/module mem_rf_128x64_$name (/; s/$from/$to/" rtl/mem_rf_128x64.v >> "$meter"
  if [ "$(diff rtl/mem_rf_128x64.v <(sed -n "/^module mem_rf_128x64_$name (/,\$p" "$meter") | grep -c '^>')" != 2 ] \
    || [ "$(diff rtl/mcg_meter.v "$meter" | grep -c "^> *mem_rf_128x64_$name $instance (")" != 1 ]; then
    echo "MEMORY GATES BAD FAIL: could not change $instance for $name"
    exit 1
  fi
}

# State bank 0's read gate cell held open, sign-off's mutant 12 of this revision
mutate_state_bank read_gate_open u_state0 '\.enable      (read_gate_enable)' ".enable      (1'b1)"
expect_failure read_gate_open_pulses "state bank 0 rclk clock pulsed without its gate enable" \
  MEMORY_GATES_DESIGN=$scratch/read_gate_open CHECK_WORK=$scratch/read_gate_open/work tests/memory_gates/run.sh

# State bank 1's write enable held at 1 outside BIST, sign-off's mutant 92 of this revision
# Its write gate still opens only on a write, so the macro sees no extra edge, and only the enable gives it away.
mutate_state_bank write_enable_high u_state1 ': wr_en;' ": 1'b1;"
expect_failure write_enable_high_pulses "state bank 1 wclk access without a clock pulse" \
  MEMORY_GATES_DESIGN=$scratch/write_enable_high MEMORY_GATES_PLUSARGS=+verilator+noassert \
  CHECK_WORK=$scratch/write_enable_high/work tests/memory_gates/run.sh
expect_failure write_enable_high_assertion "Assertion failed in memory_gates_tb.u_meter.u_state1" \
  MEMORY_GATES_DESIGN=$scratch/write_enable_high CHECK_WORK=$scratch/write_enable_high/work tests/memory_gates/run.sh

if [ $missed -gt 0 ]; then
  echo "MEMORY GATES BAD FAIL: $missed cases were not caught"
  exit 1
fi
echo "MEMORY GATES BAD PASS: every case was caught"
