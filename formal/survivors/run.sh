#!/bin/bash
# usage: run.sh MUTANTS_DIR BUILD_DIR [JOBS]
set -euo pipefail

mutants=$(realpath "$1")
build=$(mkdir -p "$2" && realpath "$2")
jobs=${3:-4}
here=$(dirname "$(realpath "$0")")

# one job file a check
rm -rf "$build/jobs"
mkdir -p "$build/jobs"
index=0
grep -v '^#' "$here/checks.txt" | while read -r number form scope engine cpu condition; do
  case $form in
    miter) setting="BMC_DEPTH=40" ;;
    step) setting="STEP=1" ;;
    watch) setting="WATCH='$condition'" ;;
    last) setting="LAST_WRITE=$condition" ;;
  esac
  index=$((index + 1))
  echo "$setting $here/prove.sh $mutants $build $number $scope $engine $cpu" > "$build/jobs/$(printf %02d $index).sh"
done
for number in $(grep -v '^#' "$here/checks.txt" | awk '{ print $1 }' | sort -un); do
  echo "$here/crosscheck.sh $mutants $build $number 1800" > "$build/jobs/check$number.sh"
done

# every netlist first, so that parallel jobs never build the same one
"$here/netlist.sh" "$mutants" "$build" signoff
for number in $(grep -v '^#' "$here/checks.txt" | awk '{ print $1 }' | sort -un); do
  "$here/netlist.sh" "$mutants" "$build" "$number"
done

ls "$build"/jobs/*.sh | xargs -P "$jobs" -I{} sh -c 'bash {} > {}.log 2>&1 || true'
cat "$build"/m*/*.result | sort -n > "$build/results.txt"
cat "$build/results.txt"
