#!/usr/bin/env bash
# Usage: check_macros.sh NETLIST
set -euo pipefail

netlist="${1:?usage: check_macros.sh NETLIST}"
withdrawn=fakeram_256x128
expected_banks=14

if [ ! -s "$netlist" ]; then
  echo "FAIL: $netlist is missing or empty" >&2
  exit 1
fi

if grep -n "$withdrawn" "$netlist" | head -5; then
  echo "FAIL: $netlist names the withdrawn macro $withdrawn" >&2
  exit 1
fi

# instances are counted by their master at the start of a statement
banks=$(grep -cE '^\s*fakeram_256x64\s' "$netlist" || true)
if [ "$banks" -ne "$expected_banks" ]; then
  echo "FAIL: $netlist has $banks fakeram_256x64 instances, expected $expected_banks" >&2
  exit 1
fi

echo "PASS: $netlist has $banks fakeram_256x64 and no $withdrawn"
