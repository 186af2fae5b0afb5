#!/usr/bin/env bash
# commands that the build, the checks and the sign-off call; each must be on PATH
set -u
missing=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad sta klayout yosys verilator magic netgen z3 yices-sat cc; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit $missing
