#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

step "reference model" python3 -m pytest -q tests/test_model.py
step "sign-off of sources, bench, coverage and mutants" \
  signoff run signoff/xhci_ccm.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 8
step "flow through placement" bash ci/flow_check.sh

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
