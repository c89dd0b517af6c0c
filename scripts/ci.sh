#!/usr/bin/env bash
# Checks of every landing: the bench, coverage and mutants at both levels, the
# flow at full size through routing and GDS, the constraints of each placed
# level, the floorplan and scan targets, placed slack, the equivalence of each
# routed netlist, flat timing, the scan shift and the control outputs after
# reset, the power-virus duty and the lockstep run against the frozen RTL.
# The mutant proofs run in the release run (make signoff).
set -u
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
FUNCTION_CHECKS=${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "=== $name"
  local start=$(date +%s)
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: pass ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures="$failures; $name"
    echo "--- $name: FAIL ($(( $(date +%s) - start )) s)"
  fi
}

# Bench on the RTL
step "function atu_top" signoff run signoff/atu_top.toml --only "$FUNCTION_CHECKS" -j "$THREADS" --out build/ci/function_atu_top
step "function atu_tile" signoff run signoff/atu_tile.toml --only "$FUNCTION_CHECKS" -j "$THREADS" --out build/ci/function_atu_tile

# Flow at full size through routing and GDS, floorplan and scan check of each level
step "flow atu_tile" make layout-tile tile THREADS="$THREADS"
step "flow atu_top" make layout-top top THREADS="$THREADS"

# Constraints and taps of each placed level
step "early atu_tile" signoff run signoff/atu_tile.toml --early build/atu_tile/3_place.def -j "$THREADS" --out build/ci/early_atu_tile
step "early atu_top" signoff run signoff/atu_top.toml --early build/atu_top/3_place.def -j "$THREADS" --out build/ci/early_atu_top

# Placed slack against the pending list
step "placed slack" /usr/bin/python3 scripts/check_slack.py atu_tile atu_top

# Equivalence of the routed netlists with the RTL
step "equivalence atu_tile" make tile-equiv THREADS="$THREADS"
step "equivalence atu_top" make top-equiv THREADS="$THREADS"

# Flat timing across the hierarchy, each level alone beside it
step "flat timing" make flat-timing THREADS="$THREADS"

# Scan shift through every chain of the routed netlists; control outputs after reset
step "scan shift" make scan-shift THREADS="$THREADS"
step "reset x" make reset-x THREADS="$THREADS"

# Power-virus duty in the bench's probe, and the working RTL against the frozen RTL
step "virus duty" make virus-duty THREADS="$THREADS"
step "lockstep" make lockstep

echo "failed:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
