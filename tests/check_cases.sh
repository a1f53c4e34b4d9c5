#!/bin/sh
# Directed case check
set -u
cd "$(dirname "$0")/.." || exit 1

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# Regenerate the stimulus
echo "check_cases: regenerating stimulus"
if ! python3 model/mcg_cases.py "$work"; then
    echo "check_cases: FAIL stimulus generator"
    exit 1
fi
for generated in "$work"/*.stim "$work"/cases.list; do
    name=$(basename "$generated")
    if ! cmp -s "$generated" "tests/cases/$name"; then
        echo "check_cases: FAIL tests/cases/$name differs from the generator"
        failures=$((failures + 1))
    fi
done

# Regenerate every expected file
cases=$(grep -v '^//' tests/cases/cases.list)
if [ -z "$cases" ]; then
    echo "check_cases: FAIL no cases listed"
    exit 1
fi
for name in $cases; do
    if ! python3 model/mcg_model.py "tests/cases/$name.stim" -o "$work/$name.expect"; then
        echo "check_cases: FAIL model on $name"
        failures=$((failures + 1))
    elif ! cmp -s "$work/$name.expect" "tests/cases/$name.expect"; then
        echo "check_cases: FAIL tests/cases/$name.expect differs from the model"
        diff "tests/cases/$name.expect" "$work/$name.expect" | head -5
        failures=$((failures + 1))
    else
        echo "check_cases: $name ok"
    fi
done

# Every file belongs to a listed case
for file in tests/cases/*.stim tests/cases/*.expect; do
    name=$(basename "$file" | sed 's/\.[a-z]*$//')
    if ! echo "$cases" | grep -qx "$name"; then
        echo "check_cases: FAIL $file belongs to no listed case"
        failures=$((failures + 1))
    fi
done

if [ "$failures" -ne 0 ]; then
    echo "check_cases: FAIL ($failures)"
    exit 1
fi
echo "check_cases: PASS"
