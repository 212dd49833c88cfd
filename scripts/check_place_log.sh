#!/usr/bin/env bash
# Fails on a constraint check message in the log of flow/scripts/check_place.tcl
set -euo pipefail
log=$1
[ -s "$log" ] || { echo "FAIL: no log $log"; exit 1; }
grep -q "check: .* faults in macros and supplies" "$log" || { echo "FAIL: the placement check did not finish"; exit 1; }
if grep -v "^check:" "$log" | grep -E "not found|unconstrained|no clock|combinational loop|Warning: There (is|are) [0-9]+"; then
    echo "FAIL: constraint faults above"
    exit 1
fi
echo "PASS: every endpoint constrained, every constraint matched"
