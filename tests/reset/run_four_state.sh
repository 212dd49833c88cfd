#!/usr/bin/env bash
# Four-state reset simulation in Icarus
#
# Usage: tests/reset/run_four_state.sh [LISTED_FILE=REPLACEMENT ...]
set -uo pipefail

fail() {
    echo "four-state: $1"
    echo "FOUR-STATE FAIL"
    exit 1
}

# The synthesis stub of the monitor has no behaviour, so the model replaces it.
declare -A replace=([rtl/top/thermal_monitor.v]=views/thermal_monitor_model.v)
for pair in "$@"; do
    [[ "$pair" == *=* ]] || fail "argument $pair is not LISTED_FILE=REPLACEMENT"
    replace[${pair%%=*}]=$(realpath -m "${pair#*=}")
    echo "four-state: ${pair%%=*} replaced by ${replace[${pair%%=*}]}"
done

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root" || fail "cannot enter $root"

# find the tools
for tool in iverilog vvp jq timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done

# collect the RTL file list and the grade's defines
design=${DESIGN_JSON:-designs/kantele_csd.json}
[ -s "$design" ] || fail "no $design"
mapfile -t listed < <(jq -r '.files[]' "$design")
[ "${#listed[@]}" -gt 0 ] || fail "no files in $design"
mapfile -t defines < <(jq -r '(.defines // [])[]' "$design") || fail "cannot read the defines of $design"
flags=()
for define in "${defines[@]}"; do
    flags+=("-D$define")
done
echo "four-state: $design, defines: ${defines[*]:-none}"

cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sources=(tests/reset/four_state_reset_tb.v)
for file in "${listed[@]}"; do
    sources+=("${replace[$file]:-$file}")
done
sources+=(views/fakeregfile_128x64.v "$cells")
for file in "${sources[@]}"; do
    [ -s "$file" ] || fail "missing $file"
done

# compile
work=${BUILD_DIR:-$root/build}/four_state
mkdir -p "$work" || fail "cannot create $work"
echo "four-state: compiling ${#sources[@]} files into $work"
iverilog -g2012 "${flags[@]}" -s four_state_reset_tb -o "$work/four_state.vvp" "${sources[@]}" > "$work/compile.log" 2>&1
status=$?

# Icarus ignores specify blocks, so its notes on the cells' timing paths do not matter.
undriven='delayed signal .* will not be driven'
grep -v -e "^$" -e "sorry: ifnone with an edge-sensitive path" -e "$undriven" "$work/compile.log"
echo "four-state: $(grep -c "sorry: ifnone" "$work/compile.log") cell timing-path notes ignored"
[ "$status" -eq 0 ] || fail "iverilog failed with status $status"

# The cells clock their UDPs through the delayed nets of their timing checks.
# Icarus 12 leaves those nets undriven, which makes every cell output X.
if grep -q "$undriven" "$work/compile.log"; then
    fail "$(command -v iverilog) ($(iverilog -V 2>&1 | head -1)) leaves the cells' delayed nets undriven, Icarus 13 is needed"
fi

# simulate with a bound on the run time
echo "four-state: simulating"
timeout 110 vvp -n "$work/four_state.vvp" 2>&1 | tee "$work/simulate.log"
status=${PIPESTATUS[0]}
[ "$status" -eq 124 ] && fail "simulation timed out"
if [ "$status" -ne 0 ] || ! grep -q "^FOUR-STATE PASS$" "$work/simulate.log"; then
    grep -q "^FOUR-STATE FAIL$" "$work/simulate.log" || echo "FOUR-STATE FAIL"
    exit 1
fi
