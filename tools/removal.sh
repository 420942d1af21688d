#!/usr/bin/env bash
set -euo pipefail

work=$(realpath -m "$1")
golden_rtl=$(realpath "$2")
candidate_rtl=$(realpath "$3")
wrapper=$(realpath "$4")
tools=$(dirname "$(realpath "$0")")
rm -rf "$work"
mkdir -p "$work"
cd "$work"

lib_args=()
for lib in $EQUIV_LIB_FILES; do
  lib_args+=(--lib "$lib")
done
dont_use_args=()
for cell in $SYNTH_DONT_USE; do
  dont_use_args+=(--dont-use "$cell")
done
sources() { echo "$1/ccm_pkg.sv" $(ls "$1"/*.sv | grep -v '/ccm_pkg.sv$') "$wrapper"; }

# Both sides are built by the same rules, registers under their RTL names, so
# that a value which the RTL leaves open is fixed alike on both.
synthesize() {
  mkdir -p "$1"
  gatesyn --top "$TOP" "${lib_args[@]}" "${dont_use_args[@]}" --undefined fixed --registers keep \
    --same-polarity --keep-macros --provable --ignore-assertions --threads "$SYNTH_THREADS" \
    --stages "$1/stages" -o "$1/net.v" $(sources "$2") > "$1/synth.log" 2>&1
}
synthesize golden "$golden_rtl" &
golden_synthesis=$!
synthesize candidate "$candidate_rtl" &
candidate_synthesis=$!
wait $golden_synthesis || { tail -5 golden/synth.log; exit 4; }
wait $candidate_synthesis || { tail -5 candidate/synth.log; exit 4; }

# each netlist against its own RTL
for side in golden candidate; do
  rtl=$golden_rtl
  [ $side = candidate ] && rtl=$candidate_rtl
  DESIGN_NAME=$TOP VERILOG_FILES="$(sources "$rtl")" EQUIV_REMOVED_PORTS= EQUIV_BUDGET=$SYNTH_PROOF_BUDGET \
    "$tools/eqcheck.sh" $side/proof $side/net.v $side/stages > $side/proof.log 2>&1 || {
    echo "$side netlist against its RTL: $(tail -1 $side/proof.log)"
    exit 4
  }
done

# the candidate against the golden, both from reset
mkdir -p compare/in
cp golden/net.v compare/in/golden.v
cp candidate/net.v compare/in/candidate.v
cd compare

quote() { printf "'%s', " "$@" | sed 's/, $//'; }
pairs() { for pair in "$@"; do printf '%s: %s, ' "${pair%=*}" "${pair#*=}"; done | sed 's/, $//'; }
sed -e "s|@TOP@|$TOP|" -e "s|@LIBS@|$(quote $EQUIV_LIB_FILES)|" \
    -e "s|@CLOCKS@|$(quote $EQUIV_CLOCKS)|" -e "s|@CONSTANTS@|$(pairs $EQUIV_CONSTANTS)|" \
    -e "s|@RESETS@|$(pairs $EQUIV_RESETS)|" -e "s|@THREADS@|$NUM_CORES|" -e "s|@BUDGET@|$EQUIV_BUDGET|" \
    "$tools/removal.yaml.in" > job.yaml

# The relation search takes nine tenths of the budget, not its default share.
status=0
EQCHECK_SEARCH_S=$((EQUIV_BUDGET * 9 / 10)) eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -i 'verdict' run.log | tail -1 | sed 's/^.*\] //'
exit $status
