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

# $1: generator, $2: name of the broken copy; leaves the check's log
check_copy() {
    GOOD_DEF="$good_def" BAD_DEF="$work_dir/$2.def" \
      openroad -no_init -no_splash -threads 4 -exit "tests/cases/floorplan_bad/$1" \
      > "$work_dir/generate_$2.log" 2>&1 || { tail -5 "$work_dir/generate_$2.log"; exit 1; }
    status=0
    LAYOUT_DEF="$work_dir/$2.def" \
      openroad -no_init -no_splash -threads 4 -exit scripts/check_floorplan.tcl \
      > "$work_dir/check_$2.log" 2>&1 || status=$?
    grep -E '^(PASS|FAIL)|^check_floorplan' "$work_dir/check_$2.log"
    if [ "$status" -eq 0 ]; then
        echo "run.sh: the check passed the $2 placement"
        exit 1
    fi
}

# Macro, pins and outline
check_copy generate.tcl bad
items="macro_orientation pin_edges passthrough_heights outline_die outline_core passthrough_published"
if [ -n "${BASE_DEF:-}" ]; then
    items="$items macro_placement_base"
fi
for item in $items; do
    if ! grep -q "^FAIL  $item " "$work_dir/check_bad.log"; then
        echo "run.sh: $item did not fail"
        exit 1
    fi
done
echo "run.sh: the check failed the bad placement as expected"

# Scan chains alone, so that every other item must still pass
check_copy chains.tcl chains
failed=$(sed -n 's/^FAIL  \([a-z_]*\) .*/\1/p' "$work_dir/check_chains.log" | sort | tr '\n' ' ')
expected="scan_chain_count scan_chain_domains scan_chain_lengths scan_chain_membership scan_chain_ports scan_enable "
if [ "$failed" != "$expected" ]; then
    echo "run.sh: the chain faults failed '$failed', not '$expected'"
    exit 1
fi
echo "run.sh: the check failed the chains placement on the chain items alone"
