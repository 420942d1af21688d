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

bench_list_refused() {
  local bad=build/ci/design_without_capture_reset.json
  mkdir -p build/ci
  python3 -c 'import json, sys; d = json.load(open("design.json")); d["bench"]["files"].remove("tb/ccm_tb_capture_reset.sv"); json.dump(d, open(sys.argv[1], "w"))' "$bad"
  ! python3 scripts/check_bench_list.py --design "$bad"
}

step "reference model" python3 -m pytest -q tests/test_model.py
step "bench files of design.json against tb/bench.f" python3 scripts/check_bench_list.py
step "bench list check refuses a missing file" bench_list_refused
step "sign-off of sources, bench, coverage and mutants" \
  signoff run signoff/xhci_ccm.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 8
step "flow through placement" bash ci/flow_check.sh

step "ordering steps against the ownership window" make --no-print-directory own-window

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
