#!/usr/bin/env bash
# Deviation tree against a plain sum, and trace agreement against a subtraction (Icarus)
set -euo pipefail
cd "$(dirname "$0")/../.."

# build and run
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
iverilog -g2005 -s deviation_tree_tb -o "$work/tree" tests/tree/deviation_tree_tb.v rtl/top/common_phase.v rtl/top/cordic_atan.v
vvp -n "$work/tree" | tee "$work/tree.log"
grep -q "^DEVIATION TREE PASS$" "$work/tree.log"

# trace agreement over every pair of angles
iverilog -g2005 -s agree_tb -o "$work/agree" tests/tree/agree_tb.v rtl/top/common_phase.v rtl/top/cordic_atan.v
vvp -n "$work/agree" | tee "$work/agree.log"
grep -q "^AGREEMENT PASS$" "$work/agree.log"
