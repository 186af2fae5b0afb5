#!/usr/bin/env bash
# usage: tb/run_bench.sh LOG_DIR PERIOD_NS COMMAND... (runs COMMAND once per plusargs entry of design.json,
# or of the file that BENCH_DESIGN names)
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=$1
period=$2
shift 2
mkdir -p "$log_dir"

design=${BENCH_DESIGN:-design.json}
mapfile -t entries < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design")
if [ "${#entries[@]}" -eq 0 ]; then
  echo "no bench runs listed in $design"
  exit 1
fi

passed=0
failed=0
total_start=$SECONDS

for entry in "${entries[@]}"; do
  name=$(echo "$entry" | sed -E 's/^\+//; s/ +\+/,/g')
  log=$log_dir/$name.log
  start=$SECONDS

  # the SRAM model prints a line for every access, which is dropped here
  read -ra plusargs <<<"$entry"
  timeout 600 "$@" "${plusargs[@]}" "+period_ns=$period" 2>&1 \
    | sed -E '/^ *[0-9]+ (Reading|Writing) /d; /WARNING: Writing and reading addr0/d' >"$log"
  status=${PIPESTATUS[0]}

  last=$(grep -E '^BENCH ' "$log" | tail -n 1)
  verdict=PASS
  if [ "$status" -ne 0 ]; then
    verdict="FAIL (exit $status)"
  elif grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    verdict="FAIL ($(grep -m 1 -E 'BENCH FAIL|%Error|Assertion failed' "$log"))"
  elif [ "$last" != "BENCH PASS" ]; then
    verdict="FAIL (last bench line: ${last:-none})"
  fi

  figures=$(grep -E '^FIGURE ' "$log" | sed 's/^FIGURE //' | paste -sd ',' -)
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$verdict $name ($((SECONDS - start)) s)${figures:+ $figures}, log $log"
done

echo "$passed passed, $failed failed, $((SECONDS - total_start)) s"
[ "$failed" -eq 0 ]
