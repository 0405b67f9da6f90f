#!/usr/bin/env bash
# Proves the assertions of a harness of tests/formal on the RTL, with the
# clock and the reset as free inputs (multiclock), from a start of zeros.
#
#   tests/formal/prove_props.sh NAME OUTDIR HARNESS "RTLFILES" [EDIT ...]
#
# With EXPECT_FAIL=1 the run is a bad input, and exits 0 only on a
# counterexample.
# Exit 0 only when the prover reports PASS; a failed assertion, an error or
# an undecided proof within FORMAL_TIMEOUT seconds fails. An edit
# harness=SEDFILE changes the harness, so that a case of tests/cases/ can
# show the proof failing. An edit mutant:RTLFILE=SEDFILE adds a mutated
# copy of rtl/RTLFILE beside the original, with SEDFILE applied and each
# module renamed NAME_mutant, for a harness that holds both. An edit
# define:MACRO defines MACRO for the harness.
set -euo pipefail
name=$1; out=$2; harness=$3; files=$4; shift 4
top=$(basename "$harness" .sv)
root=$(cd "$(dirname "$0")/../.." && pwd)
rm -rf "$out"; mkdir -p "$out"
out=$(cd "$out" && pwd)
cp "$root/tests/formal/$harness" "$out/$harness"
list=""
defines=""
for f in $files; do list="$list $root/rtl/$f"; done
for edit in "$@"; do
  f=${edit%%=*}
  case "$f" in define:*) ;; *) sedfile=$(cd "$root" && realpath "${edit#*=}") ;; esac
  case "$f" in
    harness)
      sed -f "$sedfile" "$root/tests/formal/$harness" > "$out/$harness"
      if cmp -s "$root/tests/formal/$harness" "$out/$harness"; then
        echo "$name: $sedfile leaves $harness unchanged"; exit 1
      fi ;;
    mutant:*)
      f=${f#mutant:}
      sed -f "$sedfile" "$root/rtl/$f" > "$out/mutated_$f"
      if cmp -s "$root/rtl/$f" "$out/mutated_$f"; then
        echo "$name: $sedfile leaves rtl/$f unchanged"; exit 1
      fi
      sed -i 's/^module \([A-Za-z0-9_]*\)/module \1_mutant/' "$out/mutated_$f"
      list="$list $out/mutated_$f" ;;
    define:*) defines="$defines -D ${f#define:}" ;;
    *) echo "$name: unknown edit $edit"; exit 1 ;;
  esac
done
{
  echo "read_slang$defines --top $top $list $root/tests/formal/slgcp_model.v $out/$harness"
  echo "hierarchy -top $top; proc; flatten; opt_clean"
  echo "setundef -undriven -zero"
  echo "setundef -init -zero"
  echo "write_rtlil $out/design.il"
} > "$out/design.ys"
yosys -q -l "$out/design.log" "$out/design.ys" >/dev/null
if ! grep -q '\$assert\|\$check' "$out/design.il"; then
  echo "$name: the harness holds no assertion"; exit 1
fi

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
read_rtlil design.il
prep -top $top

[files]
$out/design.il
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
echo "$name: PASSED, every assertion of $top holds"
