#!/usr/bin/env bash
# Port fault bench against a TAP synchronizer mutant
set -u

scratch=${CHECK_WORK:-build/checks/port_faults_bad}
words="after trst_n, before any run"
started=$(date +%s)

finish() {
  echo "PORT FAULTS BAD FAIL: $1"
  exit 1
}

# Copy the design
rm -rf "$scratch"
mkdir -p "$scratch/tree"
cp -r rtl macros design.json "$scratch/tree/" || finish "cannot copy the design to $scratch/tree"

# Drop the first stage from the clear of the BIST status synchronizers, sign-off's surviving mutant
# Only the first stage keeps a value through trst_n, so after a run with a failing macro it still holds done, and the
# TAP reloads the old fail bits when it leaves Test-Logic-Reset at the first tck edge after trst_n rises.
synchronizer=$scratch/tree/rtl/cell_sync_clear.v
sed -i "/^            first <= 1'b0;\$/d" "$synchronizer"
[ "$(diff rtl/cell_sync_clear.v "$synchronizer" | grep -c '^[<>]')" = 1 ] \
  || finish "could not remove the first stage's clear from $synchronizer"
echo "Mutant: $(diff rtl/cell_sync_clear.v "$synchronizer" | grep '^<' | sed 's/^< *//') removed from cell_sync_clear"

# Run the whole bench on the copy, which must fail at the trst_n pulse of fault 1B
echo "Running the port fault bench on $scratch/tree"
PORT_FAULTS_WORK=$scratch/work tests/port_faults/run.sh "$scratch/tree" > "$scratch/bench.log" 2>&1
status=$?
grep "^Fault \|^PORT FAULTS" "$scratch/bench.log" | sed 's/^/  /'
echo "Finished in $(($(date +%s) - started)) s"
if [ $status -eq 0 ]; then
  finish "the bench passed on the mutant (see $scratch/bench.log)"
elif ! grep -q "^PORT FAULTS FAIL: .*fault 1B" "$scratch/bench.log"; then
  finish "the bench did not fail in fault 1B (see $scratch/bench.log)"
elif ! grep -q -- "$words" "$scratch/bench.log"; then
  finish "the bench failed without saying '$words' (see $scratch/bench.log)"
fi
echo "  caught: $(grep -m1 -- "$words" "$scratch/bench.log" | sed 's/^ *//')"
echo "PORT FAULTS BAD PASS: the bench failed on the mutant"
