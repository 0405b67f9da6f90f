#!/usr/bin/env bash
# Runs the project's own mutant proofs (tests/formal/README.rst) and their
# bad inputs, side by side, into OUTDIR. Each proof must pass; each bad
# input must fail with a counterexample. The last line counts both.
#
#   tests/formal/run_all.sh OUTDIR [JOBS [SKIPPED NAME ...]]
#
# A name given after JOBS is not run, and is counted and named as skipped.
set -uo pipefail
out=${1:?OUTDIR}; jobs=${2:-6}; shift 2 || shift $#
skipped=("$@")
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
mkdir -p "$out"
all_rtl=$(ls rtl | tr '\n' ' ')
word_rtl="rsd_chien_word.sv rsd_clock_gate.sv"
chien_rtl="rsd_gf_pkg.sv rsd_chien.sv rsd_chien_word.sv rsd_clock_gate.sv"
m16=rsd_chien_word.sv=tests/cases/mutant16_chien_word.sed
m107=mutant:rsd_correct.sv=tests/cases/mutant107_correct.sed
# The lemmas of the search proof took PDR 17 to 32 minutes (run r37).
LEMMAS="FORMAL_TIMEOUT=${LEMMA_TIMEOUT:-3600}"

# NAME|ENV|SCRIPT ARGUMENTS (after NAME OUTDIR). ENV is empty for a proof.
runs=(
  "mutant16_word||prove_mutant.sh|word_env.sv|$word_rtl|$m16"
  "handshake||prove_props.sh|handshake.sv|$all_rtl"
  "solver_handoff||prove_props.sh|solver_handoff.sv|$all_rtl"
  "mutant107_correct||prove_props.sh|correct_pair.sv|rsd_correct.sv|$m107"
  "mutant107_hold_correct||prove_props.sh|correct_pair.sv|rsd_correct.sv|mutant:rsd_correct.sv=tests/cases/mutant107_hold_correct.sed"
  "mutant107_words||prove_props.sh|word_reload.sv|$word_rtl"
  "mutant107_chien_lemmas|$LEMMAS|prove_props.sh|chien_pair.sv|$chien_rtl"
  "mutant107_chien_outputs|FORMAL_INDUCTION=2|prove_props.sh|chien_pair.sv|$chien_rtl|define:CHIEN_PAIR_OUTPUTS"
  "bad_word_env_load_with_write|EXPECT_FAIL=1|prove_mutant.sh|word_env.sv|$word_rtl|$m16|harness=tests/cases/word_env_load_with_write.sed"
  "bad_word_env_load_after_reset|EXPECT_FAIL=1|prove_mutant.sh|word_env.sv|$word_rtl|$m16|harness=tests/cases/word_env_load_after_reset.sed"
  "bad_handshake_early_start|EXPECT_FAIL=1|prove_props.sh|handshake.sv|$all_rtl|harness=tests/cases/handshake_early_start.sed"
  "bad_solver_handoff_going_on|EXPECT_FAIL=1 FORMAL_BMC_DEPTH=12|prove_props.sh|solver_handoff.sv|$all_rtl|harness=tests/cases/solver_handoff_going_on.sed"
  "bad_correct_pair_start_equal|EXPECT_FAIL=1|prove_props.sh|correct_pair.sv|rsd_correct.sv|$m107|harness=tests/cases/correct_pair_start_equal.sed"
  "bad_correct_pair_ready_high|EXPECT_FAIL=1|prove_props.sh|correct_pair.sv|rsd_correct.sv|$m107|harness=tests/cases/correct_pair_ready_high.sed"
  "bad_correct_pair_count_zero|EXPECT_FAIL=1|prove_props.sh|correct_pair.sv|rsd_correct.sv|$m107|harness=tests/cases/correct_pair_count_zero.sed"
  "bad_word_reload_late_extra|EXPECT_FAIL=1|prove_props.sh|word_reload.sv|$word_rtl|harness=tests/cases/word_reload_late_extra.sed"
  "bad_chien_pair_late_extra|EXPECT_FAIL=1 FORMAL_BMC_DEPTH=10|prove_props.sh|chien_pair.sv|$chien_rtl|harness=tests/cases/chien_pair_late_extra.sed"
  "bad_chien_pair_outputs_valid|EXPECT_FAIL=1 FORMAL_BMC_DEPTH=12|prove_props.sh|chien_pair.sv|$chien_rtl|define:CHIEN_PAIR_OUTPUTS|harness=tests/cases/chien_pair_outputs_valid.sed"
)

one() {
  local line=$1 name envs script args
  IFS='|' read -r name envs script args <<< "$line"
  IFS='|' read -r -a rest <<< "$args"
  local start=$(date +%s) result
  if env $envs tests/formal/$script "$name" "$out/$name" "${rest[@]}" > "$out/$name.log" 2>&1; then
    result=passed
  else
    result=FAILED
  fi
  echo "formal $name: $result in $(( $(date +%s) - start )) s ($(tail -1 "$out/$name.log"))"
}
export -f one
export out

chosen=()
for line in "${runs[@]}"; do
  skip=0
  for name in "${skipped[@]}"; do [ "${line%%|*}" = "$name" ] && skip=1; done
  [ "$skip" = 1 ] || chosen+=("$line")
done
if [ $(( ${#runs[@]} - ${#chosen[@]} )) -ne ${#skipped[@]} ]; then
  echo "run_all.sh: a skipped name is not a run: ${skipped[*]}"; exit 1
fi
: > "$out/results.txt"
printf '%s\n' "${chosen[@]}" | xargs -d '\n' -P "$jobs" -I{} bash -c 'one "$1"' _ {} | tee "$out/results.txt"
for name in "${skipped[@]}"; do echo "formal $name: skipped, as asked"; done
passed=$(grep -c ': passed in' "$out/results.txt")
failed=$(( ${#chosen[@]} - passed ))
echo "$passed passed, $failed failed, ${#skipped[@]} skipped"
[ "$failed" -eq 0 ]
