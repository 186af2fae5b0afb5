# step runner shared by the CI and sign-off drivers: each step runs even after a failure,
# logs to $log_dir/NAME.log, and counts into passed, failed and failures
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$log_dir/$name.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 20 "$log" | sed 's/^/    /'
  fi
}

summary() {
  echo "failed steps: ${failures[*]:-none}"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
