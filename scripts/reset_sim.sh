#!/usr/bin/env bash
# ============================================================================
# reset_sim.sh : four-state reset simulation of the engine RTL
# ============================================================================
# Usage: scripts/reset_sim.sh WORK_DIR [SOURCE_ROOT]
# SOURCE_ROOT holds the rtl/ and tb/ folders and defaults to the repository.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:?work folder}
source_root=${2:-$root}
started=$(date +%s)

fail() {
    echo "FAIL reset-sim: $*"
    exit 1
}

command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
files=()
for file in $(python3 "$root/scripts/design_files.py" "$root/designs/pct_engine.json" files) \
            tb/models/fakeregfile_128x64.sv tb/models/ICGx1_ASAP7_75t_R.sv tb/reset/pct_reset_tb.sv; do
    [[ -f $source_root/$file ]] || fail "missing $source_root/$file"
    files+=("$source_root/$file")
done

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# No option that sets registers to 0 is given, so every register starts at X.
iverilog -g2012 -s pct_reset_tb -o "$work/reset_tb.vvp" "${files[@]}" > "$work/build.log" 2>&1 \
    || { tail -30 "$work/build.log"; fail "iverilog failed, see $work/build.log"; }

# Icarus only widens the sensitivity of an always_comb that takes constant
# part selects. Any other unsupported construct stops the check.
if grep -E ": (sorry|error)" "$work/build.log" | grep -qv "constant selects in always_\* processes"; then
    grep -E ": (sorry|error)" "$work/build.log" | grep -v "constant selects in always_\* processes" | sort -u
    fail "unsupported construct in the RTL"
fi
grep "constant selects in always_" "$work/build.log" | cut -d: -f1,2 | sed "s|^$source_root/||" | sort -u | tr '\n' ' ' \
    | sed 's/^/note: wider always_comb sensitivity at /; s/ $/\n/'

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
timeout 600 vvp -n "$work/reset_tb.vvp" > "$work/run.log" 2>&1 || true
grep -v '\$finish called' "$work/run.log"
seconds=$(( $(date +%s) - started ))

if grep -q "^PASS reset-sim" "$work/run.log" && ! grep -q "^FAIL" "$work/run.log"; then
    echo "reset-sim took $seconds s"
    exit 0
fi
grep -q "^FAIL reset-sim" "$work/run.log" || echo "FAIL reset-sim: simulation did not finish"
exit 1
