#!/usr/bin/env bash
# ============================================================================
# selftest_layout.sh : every layout check must fail on a bad copy
# ============================================================================
#
# Usage: scripts/selftest_layout.sh SLICE_DB ENGINE_DB WORK_DIR

set -euo pipefail

slice_db=$1
engine_db=$2
work=$3
scripts=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$work"

for database in "$slice_db" "$engine_db"; do
    if [[ ! -f $database ]]; then
        echo "selftest: $database is missing" >&2
        exit 1
    fi
done

run_check() {
    CHECK_DB=$1 CHECK_LEVEL=$2 openroad -exit -no_init "$scripts/check_layout.tcl" > "$3" 2>&1 || true
}

# ----------------------------------------------------------------------------
# Reference runs
# ----------------------------------------------------------------------------
run_check "$slice_db" slice "$work/slice_good.log"
run_check "$engine_db" engine "$work/engine_good.log"
for level in slice engine; do
    if ! grep -q '^check_layout: ' "$work/${level}_good.log"; then
        echo "selftest: the $level check did not finish" >&2
        tail -5 "$work/${level}_good.log" >&2
        exit 1
    fi
done

# ----------------------------------------------------------------------------
# Bad copies
# ----------------------------------------------------------------------------
# level, spoil case, layer for the wire cases, and the check that must fail
cases=(
    "slice  slvt         -   slvt_share"
    "slice  utilization  -   slice_utilization"
    "slice  pin          -   pin_sides"
    "slice  slice_macro  -   macro_orientation"
    "slice  signal_wire  M7  signal_layers"
    "slice  supply_wire  M7  supply_layers"
    "engine slvt         -   slvt_share"
    "engine pin          -   pin_sides"
    "engine engine_macro -   macro_orientation"
    "engine channel      -   channel_widths"
    "engine channel_cell -   channel_widths"
    "engine signal_wire  M8  signal_layers"
)

missed=0
for entry in "${cases[@]}"; do
    read -r level case layer check <<< "$entry"
    database=$slice_db
    [[ $level == engine ]] && database=$engine_db
    copy=$work/${level}_${case}.odb
    log=$work/${level}_${case}.log

    if ! SPOIL_DB=$database SPOIL_CASE=$case SPOIL_OUT=$copy SPOIL_LAYER=$layer \
        openroad -exit -no_init "$scripts/spoil_layout.tcl" > "$work/${level}_${case}_spoil.log" 2>&1; then
        echo "MISSED $level $case: the bad copy was not written"
        tail -3 "$work/${level}_${case}_spoil.log"
        missed=$((missed + 1))
        continue
    fi
    run_check "$copy" "$level" "$log"

    # The bad line must be a FAIL and must differ from the reference line,
    # because some checks already fail on the reference database.
    bad=$(grep -E "^(pass|FAIL) $check " "$log" || true)
    good=$(grep -E "^(pass|FAIL) $check " "$work/${level}_good.log" || true)
    if [[ $bad == FAIL* && $bad != "$good" ]]; then
        echo "seen to fail  $level $case: $bad"
    else
        echo "MISSED $level $case: '${bad:-no line}' against '${good:-no line}'"
        missed=$((missed + 1))
    fi
    rm -f "$copy"
done

if (( missed )); then
    echo "selftest: $missed cases missed"
    exit 1
fi
echo "selftest: every case seen to fail"
