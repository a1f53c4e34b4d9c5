#!/usr/bin/env python3
# Static IR drop at 1.25 times full-load power

import json
import sys

# The specification's limit and load factor
LIMIT_PCT = 3.0
LOAD_FACTOR = 1.25


def fail(text):
    print(f"IR FAIL: {text}")
    sys.exit(1)


path = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/skyros_mcg/report.json"
print(f"Reading {path}")
try:
    with open(path) as handle:
        report = json.load(handle)
except (OSError, ValueError) as error:
    fail(f"cannot read the sign-off report ({error})")

figures = report.get("figures")
if not isinstance(figures, dict):
    fail("the report has no figures")
values = {}
for name in ("ir_drop_pct", "power_mw"):
    value = figures.get(name)
    if not isinstance(value, (int, float)) or isinstance(value, bool):
        fail(f"the report has no figure {name}")
    values[name] = float(value)
if values["power_mw"] <= 0.0 or values["ir_drop_pct"] < 0.0:
    fail(f"the figures are not usable: power {values['power_mw']} mW, drop {values['ir_drop_pct']}%")

# Scale the drop with the power, because static drop is linear in the current.
# Sign-off measures power over the sustained part of the workload run, which is the full load.
scaled = values["ir_drop_pct"] * LOAD_FACTOR
print(f"Run {report.get('name', '?')}, verdict {report.get('verdict', '?')}")
print(f"Workload power {values['power_mw']:.2f} mW, worst rail drop {values['ir_drop_pct']:.3f}%")
print(f"At {LOAD_FACTOR} x power ({LOAD_FACTOR * values['power_mw']:.2f} mW) the drop is {scaled:.3f}%, "
      f"limit {LIMIT_PCT}%")
if scaled > LIMIT_PCT:
    fail(f"{scaled:.3f}% at {LOAD_FACTOR} x power is over {LIMIT_PCT}%")
print("IR PASS")
