#!/usr/bin/env bash
set -euo pipefail

work=$(realpath -m "$1")
golden_rtl=$(realpath "$2")
candidate_rtl=$(realpath "$3")
tools=$(dirname "$(realpath "$0")")
rm -rf "$work"
mkdir -p "$work"
cd "$work"

sources() { echo "$1/ccm_pkg.sv" $(ls "$1"/*.sv | grep -v '/ccm_pkg.sv$'); }

# Both sides are built by the same rules, every register kept under its RTL
# name, equal and constant ones too, so that each pairs with its namesake. The
# gate wrapper stays a module wherever it is instantiated, so that the enable
# model finds every gate and the flops behind it.
cat > synth.tcl <<'TCL'
lassign $argv side keep
set_thread_count $::env(SYNTH_THREADS)
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(EQUIV_LIB_FILES)
read_rtl -top $::env(TOP) -ignore_assertions -undefined fixed {*}[lrange $argv 2 end]
if {$keep} {
  set_keep_hierarchy $::env(GATE_MODULE)
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
synthesize -provable -stages $side/stages
write_netlist $side/net.v
TCL

synthesize() {
  local keep=0
  if grep -Eq "^\s*$GATE_MODULE\s" $(sources "$2"); then
    keep=1
  fi
  mkdir -p "$1"
  gatesyn synth.tcl "$1" $keep $(sources "$2") > "$1/synth.log" 2>&1
}
synthesize golden "$golden_rtl" &
golden_synthesis=$!
synthesize candidate "$candidate_rtl" &
candidate_synthesis=$!
wait $golden_synthesis || { echo "synthesis of the reference RTL failed:"; tail -5 golden/synth.log; exit 4; }
wait $candidate_synthesis || { echo "synthesis of the gated RTL failed:"; tail -5 candidate/synth.log; exit 4; }

# each netlist against its own RTL, gates as cells
prove() {
  DESIGN_NAME=$TOP VERILOG_FILES="$(sources "$2")" EQUIV_REMOVED_PORTS= EQUIV_BUDGET=$SYNTH_PROOF_BUDGET \
    "$tools/eqcheck.sh" "$1/proof" "$1/net.v" "$1/stages" > "$1/proof.log" 2>&1
}
prove golden "$golden_rtl" &
golden_proof=$!
prove candidate "$candidate_rtl" &
candidate_proof=$!
wait $golden_proof || { echo "reference netlist against its RTL: $(tail -1 golden/proof.log)"; exit 4; }
wait $candidate_proof || { echo "gated netlist against its RTL: $(tail -1 candidate/proof.log)"; exit 4; }

$GATE_MODEL candidate/net.v candidate/model.v --list candidate/gates.tsv || exit 4

mkdir -p compare/in
cp golden/net.v compare/in/golden.v
cp candidate/model.v compare/in/candidate.v
cd compare

quote() { printf "'%s', " "$@" | sed 's/, $//'; }
pairs() { for pair in "$@"; do printf '%s: %s, ' "${pair%=*}" "${pair#*=}"; done | sed 's/, $//'; }
sed -e "s|@TOP@|$TOP|" -e "s|@LIBS@|$(quote $EQUIV_LIB_FILES)|" \
    -e "s|@CLOCKS@|$(quote $EQUIV_CLOCKS)|" -e "s|@CONSTANTS@|$(pairs $EQUIV_CONSTANTS)|" \
    -e "s|@THREADS@|$NUM_CORES|" -e "s|@BUDGET@|$EQUIV_BUDGET|" \
    "$tools/gating.yaml.in" > job.yaml

status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?

# A flop whose next value differs from its namesake's for some register values
# refutes the register-by-register claim. eqcheck ends such a run as
# INCONCLUSIVE where it finds no run from reset that shows the difference, so
# the points that it lists decide between a difference (1) and no answer (2).
if [ $status -eq 2 ] && [ -f report.json ]; then
  found=0
  python3 - report.json <<'PYTHON' || found=$?
import json, re, sys


def register(point):
    return re.sub(r"\$_\w+_(:\w+)$", r"\1", point)


report = json.load(open(sys.argv[1]))
diagnosis = report.get("diagnosis") or {}
failing = [point for point in diagnosis.get("failing", [])
           if point.get("values") and register(point["golden"]) == register(point["candidate"])]
if failing:
    point = failing[0]
    golden, candidate = point["values"]
    print(f"{diagnosis.get('failing_found', len(failing))} register inputs differ, "
          f"such as {point['golden']} (reference {golden}, gated {candidate})")
    sys.exit(10)
comparison = report.get("comparison") or {}
wall = (report.get("resources") or {}).get("wall_s", 0)
print(f"no answer after {wall:.0f} s, {comparison.get('compare_points_compared', 0)} of "
      f"{comparison.get('compare_points_comparable', 0)} points compared")
PYTHON
  if [ $found -eq 10 ]; then
    status=1
  fi
fi
sed -n -e '/diagnosis: suspect/d' -e '/diagnosis:/s/^.*\] //p' run.log | head -8 || true
if grep -q 'Verdict' run.log; then
  grep 'Verdict' run.log | tail -1 | sed 's/^.*\] //'
else
  tail -3 run.log
fi
exit $status
