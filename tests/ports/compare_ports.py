#!/usr/bin/env python3
# Port trace comparison

import itertools
import sys


def fail(message):
    print(f"  {run}: FAIL {message}")
    sys.exit(1)


run, reference_path, design_path = sys.argv[1:4]

# Open both traces
try:
    reference = open(reference_path)
    design = open(design_path)
except OSError as error:
    fail(f"cannot read {error.filename}")

# Check the headers
header = reference.readline().split()
if not header or header[0] != "#":
    fail(f"{reference_path} has no header")
if design.readline().split() != header:
    fail(f"{design_path} has another header than {reference_path}")
names = header[1:]

# Walk both traces and stop at the first difference
reference_lines = 1
design_lines = 1
for reference_line, design_line in itertools.zip_longest(reference, design):
    if reference_line is None or design_line is None:
        reference_lines += reference_line is not None
        design_lines += design_line is not None
        continue
    reference_lines += 1
    design_lines += 1
    expected = reference_line.split()
    seen = design_line.split()
    if len(expected) != len(names) or len(seen) != len(names):
        fail(f"line {reference_lines} does not have {len(names)} fields")
    if expected != seen:
        ports = [f"{name} {old} -> {new}" for name, old, new in zip(names, expected, seen) if old != new]
        print(f"  {run}: FAIL first difference at line {reference_lines}, {expected[0]} ns: " + ", ".join(ports))
        sys.exit(1)

if reference_lines != design_lines:
    fail(f"{reference_lines} lines in the reference, {design_lines} in the design")
if reference_lines < 2:
    fail("the traces hold no edge")
print(f"  {run}: {reference_lines - 1} edges equal")
