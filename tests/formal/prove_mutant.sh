#!/usr/bin/env bash
# Proves that a mutant changes none of a harness's outputs: the harness
# around the original RTL (gold) and around the mutated RTL (gate) run side
# by side from a start of zeros under any inputs that the harness allows,
# with the clock and the reset as free inputs, and the proof fails on the
# first step where an output differs.
#
#   tests/formal/prove_mutant.sh NAME OUTDIR HARNESS "RTLFILES" RTLFILE=SEDFILE [...]
#
# An edit named harness=SEDFILE changes the harness of both sides, which
# lets a case of tests/cases/ widen the inputs and show the proof failing.
#
# HARNESS is a file of tests/formal whose module has the file's name, and
# may be followed by more files of tests/formal that it instantiates, in
# one quoted argument; RTLFILES are names in rtl/.
#
# With EXPECT_FAIL=1 the run is a bad input, and exits 0 only on a
# counterexample.
# Exit 0 only when the prover reports PASS; a counterexample, an error or
# an undecided proof within FORMAL_TIMEOUT seconds fails.
set -euo pipefail
name=$1; out=$2; harness=$3; files=$4; shift 4
root=$(cd "$(dirname "$0")/../.." && pwd)
top=$(basename "${harness%% *}" .sv)
extra=""
for h in ${harness#* }; do [ "$h" = "$harness" ] || extra="$extra $root/tests/formal/$h"; done
harness=${harness%% *}
rm -rf "$out"; mkdir -p "$out/gold" "$out/gate"
out=$(cd "$out" && pwd)

for f in $files; do cp "$root/rtl/$f" "$out/gold/$f"; cp "$root/rtl/$f" "$out/gate/$f"; done
cp "$root/tests/formal/$harness" "$out/$harness"
for edit in "$@"; do
  f=${edit%%=*}; sedfile=${edit#*=}
  if [ "$f" = harness ]; then
    # A bad input for the check itself: the same edit on both sides' harness.
    sed -f "$(cd "$root" && realpath "$sedfile")" "$root/tests/formal/$harness" > "$out/$harness"
    if cmp -s "$root/tests/formal/$harness" "$out/$harness"; then
      echo "$name: $sedfile leaves $harness unchanged"; exit 1
    fi
    continue
  fi
  sed -f "$(cd "$root" && realpath "$sedfile")" "$root/rtl/$f" > "$out/gate/$f"
  if cmp -s "$root/rtl/$f" "$out/gate/$f"; then
    echo "$name: $sedfile leaves rtl/$f unchanged"; exit 1
  fi
done

read_side() {
  local side=$1
  local list=""
  for f in $files; do list="$list $out/$side/$f"; done
  echo "read_slang --top $top $list $root/tests/formal/slgcp_model.v$extra $out/$harness"
  echo "hierarchy -top $top; proc; flatten; opt_clean"
  echo "rename $top $side"
  echo "design -stash $side"
}
{
  read_side gold
  read_side gate
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  echo "miter -equiv -flatten -make_assert gold gate miter"
  echo "hierarchy -top miter"
  echo "setundef -undriven -zero"
  echo "setundef -init -zero"
  echo "write_rtlil $out/miter.il"
} > "$out/miter.ys"
yosys -q -l "$out/miter.log" "$out/miter.ys" >/dev/null

timeout=${FORMAL_TIMEOUT:-1200}
# FORMAL_BMC_DEPTH=N looks for a counterexample of up to N steps instead of
# a proof, for a bad input whose counterexample the prover finds but can't
# write out.
if [ -n "${FORMAL_BMC_DEPTH:-}" ]; then
  mode="mode bmc
depth $FORMAL_BMC_DEPTH"; engine="smtbmc yices"
elif [ -n "${FORMAL_INDUCTION:-}" ]; then
  # FORMAL_INDUCTION=N proves by induction over N steps instead of PDR,
  # for a harness whose assertions and assumptions hold inductively.
  mode="mode prove
depth $FORMAL_INDUCTION"; engine="smtbmc yices"
else
  mode="mode prove"; engine="abc pdr"
fi
cat > "$out/$name.sby" <<SBY
[options]
$mode
multiclock on

[engines]
$engine

[script]
read_rtlil miter.il
prep -top miter

[files]
$out/miter.il
SBY
status=0
(cd "$out" && timeout "$timeout" sby -f "$name.sby" > sby.log 2>&1) || status=$?
tail -3 "$out/sby.log"
if [ "${EXPECT_FAIL:-0}" = 1 ]; then
  # A bad input: only a counterexample passes; a proof, an error or a
  # time-out fails.
  if grep -q "DONE (FAIL, rc=2)" "$out/sby.log" && [ -s "$(ls "$out"/*/engine_0/trace*.vcd 2>/dev/null | head -1)" ]; then
    echo "$name: FAILED as it must, with a counterexample"; exit 0
  fi
  echo "$name: expected a counterexample, got exit $status (see $out/sby.log)"; exit 1
fi
if [ "$status" -ne 0 ] || ! grep -q "DONE (PASS, rc=0)" "$out/sby.log"; then
  echo "$name: FAILED (exit $status; see $out/sby.log)"; exit 1
fi
echo "$name: PASSED, no output of $top differs"
