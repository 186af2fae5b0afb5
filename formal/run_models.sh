#!/usr/bin/env bash
# usage: formal/run_models.sh OUTDIR
set -uo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 OUTDIR" >&2
  exit 2
fi

here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$1" || exit 2
out=$(cd "$1" && pwd -P)

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "error: $tool not found; no model was checked (rumur comes from the Debian package rumur)" >&2
    exit 2
  fi
done
rumur --version | head -n 1

limit=300
passed=0
failed=0

# check NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or the error message that the variant must stop on
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$out/$name.m log=$out/$name.log threads=2 rc

  cp "$here/$model" "$source"
  for setting in "$@"; do
    local key=${setting%%=*} value=${setting#*=}
    if ! grep -q "^  $key: [^;]*;\$" "$source"; then
      echo "FAIL $name: $model has no constant $key"
      failed=$((failed + 1))
      return
    fi
    sed -i "s/^  $key: [^;]*;\$/  $key: $value;/" "$source"
  done

  # a variant that must fail runs on one thread, so that the search is
  # breadth first and its trace is a shortest one
  [ "$expect" = pass ] || threads=1

  if ! rumur --quiet --threads "$threads" --output "$out/$name.c" "$source" >"$log" 2>&1; then
    echo "FAIL $name: rumur could not generate the verifier (see $log)"
    failed=$((failed + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >>"$log" 2>&1; then
    echo "FAIL $name: verifier did not compile (see $log)"
    failed=$((failed + 1))
    return
  fi

  timeout "$limit" "$out/$name" >"$log" 2>&1
  rc=$?
  local explored
  explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.$' "$log" | tr -s ' \t' ' ')

  if [ $rc -eq 124 ]; then
    echo "FAIL $name: no result within ${limit}s"
    failed=$((failed + 1))
  elif [ "$expect" = pass ]; then
    if [ $rc -eq 0 ] && grep -q 'No error found\.' "$log" && [ -n "$explored" ]; then
      echo "PASS $name ($*):$explored"
      passed=$((passed + 1))
    else
      echo "FAIL $name: exit $rc, $(grep -A2 'error trace for' "$log" | tail -n 1 | tr -s ' \t' ' ') (see $log)"
      failed=$((failed + 1))
    fi
  else
    if [ $rc -eq 1 ] && grep -A2 'error trace for' "$log" | grep -qF "$expect" && [ -n "$explored" ]; then
      echo "PASS $name ($*): stops on \"$expect\" as it must:$explored"
      passed=$((passed + 1))
    else
      echo "FAIL $name: expected the error \"$expect\", got exit $rc (see $log)"
      failed=$((failed + 1))
    fi
  fi
}

deadlock="deadlock: lanes stall while every queue is empty"
lost="bank count differs from votes issued to it"
wrong_write="vote wrote a wrong count"
wrong_scan="scan read a wrong count"

# crossbar, two banks
check crossbar_l2_d2 vote_crossbar.m pass
check crossbar_l2_d1 vote_crossbar.m "$deadlock" DEPTH=1
check crossbar_l3_d3 vote_crossbar.m pass LANES=3 DEPTH=3
check crossbar_l3_d2 vote_crossbar.m "$deadlock" LANES=3 DEPTH=2
check crossbar_l4_d4 vote_crossbar.m pass LANES=4 VOTES=2 DEPTH=4
check crossbar_l4_d3 vote_crossbar.m "$deadlock" LANES=4 VOTES=2 DEPTH=3
check crossbar_no_stall vote_crossbar.m "$lost" STALL=false

# bank pipeline
check pipeline vote_bank_pipeline.m pass
check pipeline_v5 vote_bank_pipeline.m pass VOTES=5
check pipeline_w3 vote_bank_pipeline.m pass WORDS=3
check pipeline_no_forward vote_bank_pipeline.m "$wrong_write" FORWARD=0
check pipeline_forward_one vote_bank_pipeline.m "$wrong_write" FORWARD=1
check pipeline_scan_gap_2 vote_bank_pipeline.m "$wrong_scan" SCAN_GAP=2
check pipeline_clear_gap_2 vote_bank_pipeline.m "$wrong_write" CLEAR_GAP=2

echo "models: $passed passed, $failed failed"
[ $failed -eq 0 ]
