#!/bin/sh
# ============================================================================
# prove.sh
# Sequential equivalence of revision 3 to revision 2
# ============================================================================
#
# prove.sh WORK_DIR GOLD_RTL_DIR GATE_RTL_DIR WRAPPER_V
# Exit 0 proved, 1 a counterexample, 2 no answer, 5 the run did not start.

set -u
here=$(cd "$(dirname "$0")" && pwd)
work=$1
gold=$(realpath "$2")
gate=$(realpath "$3")
wrapper=$(realpath "$4")

verdict() {
    echo "rev3-proof: $1 (exit $2)"
    exit "$2"
}

rm -rf "$work"
mkdir -p "$work"
work=$(realpath "$work")

# Miter
REV3_GOLD=$gold REV3_GATE=$gate REV3_WRAPPER=$wrapper REV3_CELLS=$here/cells.v REV3_OUT=$work \
    yosys -q -l "$work/miter.log" -y "$here/miter.py" > "$work/miter.out" 2>&1 \
    || { grep -E "rev3 miter|ERROR" "$work/miter.out"; verdict "miter not built, see $work/miter.log" 5; }
test -s "$work/miter.aig" || verdict "no miter written" 5
echo "rev3-proof: miter $(head -n 1 "$work/miter.aig")"

# Proof
(cd "$work" && yosys-abc -f "$here/prove.abc") > "$work/prove.log" 2>&1
grep -E "^(Property proved|Output 0 of miter .* was asserted)" "$work/prove.log"

if grep -q "^Property proved" "$work/prove.log"; then
    verdict "EQUIVALENT" 0
fi
if grep -q "was asserted in frame" "$work/prove.log"; then
    verdict "DIFFERENT, trace in $work/cex.txt" 1
fi
verdict "UNDECIDED, see $work/prove.log" 2
