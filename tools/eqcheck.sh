#!/usr/bin/env bash
set -euo pipefail

work=$(realpath -m "$1")
netlist=$(realpath "$2")
stages=$(realpath "$3")
tools=$(dirname "$(realpath "$0")")
sources=$(realpath $VERILOG_FILES)
rm -rf "$work"
mkdir -p "$work/in"
cd "$work"

# reference from the RTL, without the scan outputs that the RTL ties low
lib_args=()
for lib in $EQUIV_LIB_FILES; do
  lib_args+=(--lib "$lib")
done
port_args=()
for port in $EQUIV_REMOVED_PORTS; do
  port_args+=(--remove-port "$port")
done
gatesyn ref --top "$DESIGN_NAME" "${lib_args[@]}" "${port_args[@]}" \
  --findings in/ref.found -o in/ref.v $sources > reference.log 2>&1 || { tail -5 reference.log; exit 4; }

# the same ports taken off a copy of the netlist
python3 - "$netlist" in/net.v "$DESIGN_NAME" $EQUIV_REMOVED_PORTS <<'PYTHON'
import re, sys
source, target, top, *ports = sys.argv[1:]
text = open(source).read()
header = re.search(rf"^module {top}\s*\((.*?)\);", text, re.M | re.S)
names = [name.strip() for name in header.group(1).split(",")]
kept = ",\n    ".join(name for name in names if name not in ports)
text = text[:header.start(1)] + kept + text[header.end(1):]
for port in ports:
    text = re.sub(rf"^(\s*)output\s+(\[\d+:\d+\]\s*)?{port}\s*;", rf"\1wire \2{port};", text, count=1, flags=re.M)
open(target, "w").write(text)
PYTHON
cp -r "$stages" in/stages

# An x, an undriven net or a case pragma of the RTL may take any value; else
# the netlist must match whatever an x holds.
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' in/ref.found; then
  golden_x=dont_care
  echo "the RTL leaves values open: $(grep -E '^(x|undriven|full_case|parallel_case) ' in/ref.found | cut -d' ' -f2- | paste -sd, -)"
fi

quote() { printf "'%s', " "$@" | sed 's/, $//'; }
constants=$(for pair in $EQUIV_CONSTANTS; do printf '%s: %s, ' "${pair%=*}" "${pair#*=}"; done | sed 's/, $//')
sed -e "s|@TOP@|$DESIGN_NAME|" -e "s|@LIBS@|$(quote $EQUIV_LIB_FILES)|" \
    -e "s|@CLOCKS@|$(quote $EQUIV_CLOCKS)|" -e "s|@CONSTANTS@|$constants|" \
    -e "s|@GOLDEN_X@|$golden_x|" -e "s|@THREADS@|$NUM_CORES|" -e "s|@BUDGET@|$EQUIV_BUDGET|" \
    "$tools/eqcheck.yaml.in" > job.yaml

# only an exit of 0 is a proof; 2 is no answer
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -i 'verdict' run.log | tail -1
exit $status
