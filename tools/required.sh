#!/usr/bin/env bash
# commands that the build, the checks and the sign-off call; each must be on PATH
set -u
missing=0
for tool in signoff gatesyn laypnr poppy eqcheck openroad klayout yosys verilator magic netgen; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "missing tool: $tool"
    missing=1
  fi
done
exit $missing
