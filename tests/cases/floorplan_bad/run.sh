#!/usr/bin/env bash
# ==============================================================================
# run.sh
# Floorplan check must fail on a broken placement
# ==============================================================================
set -euo pipefail

cd "$(dirname "$0")/../../.."

# NETLIST_DEF, when set, gives the check its utilization basis as in CI
good_def=${1:?usage: run.sh PLACED_DEF [WORK_DIR]}
work_dir=${2:-build/floorplan_bad}
mkdir -p "$work_dir"

GOOD_DEF="$good_def" BAD_DEF="$work_dir/bad.def" \
  openroad -no_init -no_splash -threads 4 -exit tests/cases/floorplan_bad/generate.tcl \
  > "$work_dir/generate.log" 2>&1

status=0
LAYOUT_DEF="$work_dir/bad.def" \
  openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl \
  > "$work_dir/check.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL)|^check_floorplan' "$work_dir/check.log"

# The check must fail, and on exactly the items that were broken
if [ "$status" -eq 0 ]; then
    echo "run.sh: the check passed a broken placement"
    exit 1
fi
items="macro_orientation pin_edges passthrough_heights outline_die outline_core passthrough_published"
if [ -n "${BASE_DEF:-}" ]; then
    items="$items macro_placement_base"
fi
for item in $items; do
    if ! grep -q "^FAIL  $item " "$work_dir/check.log"; then
        echo "run.sh: $item did not fail"
        exit 1
    fi
done
echo "run.sh: the check failed as expected"
