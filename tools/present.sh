#!/usr/bin/env bash
# The sign-off command and the EDA tools come with the machine; a missing one fails the run.
status=0
for tool in signoff verilator yosys yosys-abc yosys-smtbmc sby yices-smt2 openroad klayout gatesyn laypnr poppy eqcheck; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool"
    status=1
  fi
done
exit $status
