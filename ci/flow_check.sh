#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

export NUM_CORES=8
placed=build/flow/results/ihp-sg13g2/xhci_ccm/base/3_place.def
started=$SECONDS

step() {
  echo "== $1 ($((SECONDS - started)) s)"
}

step "synthesis and layout through detailed placement"
make --no-print-directory synth place

step "clock gating setup of the bank gates before layout"
make --no-print-directory gate-timing

step "flow checks"
make --no-print-directory flow-checks
# the same checks must refuse a constraint that matches nothing
if make --no-print-directory flow-checks CHECK_SDC="$PWD/tests/cases/unmatched_constraint.sdc" > build/flow/checks/unmatched.log 2>&1; then
  echo "FAIL flow checks passed a constraint that matches nothing"
  exit 1
fi
grep 'constraints matching nothing' build/flow/checks/unmatched.log

step "equivalence of the placed netlist with the RTL"
make --no-print-directory equivalence

step "floorplan and scan targets"
make --no-print-directory check-floorplan

step "early sign-off"
signoff run signoff/xhci_ccm.toml --early "$placed"

step "done"
