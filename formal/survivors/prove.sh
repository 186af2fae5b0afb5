#!/bin/bash
# usage: prove.sh MUTANTS_DIR BUILD_DIR MUTANT SCOPE ENGINE CPU_SECONDS
set -euo pipefail

# a function, so that an edit of this file cannot reach a run in progress
main() {
  mutants=$(realpath "$1")
  build=$(mkdir -p "$2" && realpath "$2")
  number=$3
  scope=$4
  engine=$5
  cpu=$6
  here=$(dirname "$(realpath "$0")")
  watch=${WATCH:-}
  mask=${LAST_WRITE:-}

  "$here/netlist.sh" "$mutants" "$build" "$number"
  base=$build/base_$number.json

  # check design
  form=miter
  [ -z "${STEP:-}" ] || form=step
  [ -z "$watch" ] || form=watch$(echo "$watch" | md5sum | cut -c1-6)
  [ -z "$mask" ] || form=last$mask
  run=$build/m${number}_${scope}_$form
  mkdir -p "$run"
  [ -z "$watch" ] || echo "$watch" > "$run/watch.txt"
  keep=""
  if [ "$scope" != all ]; then
    keep=$(awk -v s="$scope" '$1 == s { print $2 }' "$here/scopes.txt")
    [ -n "$keep" ] || { echo "unknown scope $scope" >&2; exit 2; }
  fi
  if [ ! -s "$run/miter.aig" ]; then
    python3 "$here/prepare.py" "$base" "$number" "$run" --keep "$keep" \
      ${STEP:+--step} ${watch:+--watch "$watch"} ${mask:+--last-write "$mask"} > "$run/prepare.log"
    if [ "$form" = miter ]; then
      design="read_json $run/gold.json; rename bva gold; read_json $run/gate.json; rename bva gate
        miter -equiv -flatten gold gate miter"
    else
      design="read_json $run/watch.json; rename bva miter"
    fi
    yosys -q -l "$run/miter.log" -p "
      $design
      hierarchy -top miter
      flatten
      async2sync
      dffunmap
      formalff -clk2ff
      zinit -all
      setundef -zero
      opt -fast
      techmap
      opt -fast
      aigmap
      stat
      write_rtlil $run/miter.il
      write_aiger -zinit -map $run/miter.map -ywmap $run/miter.ywa $run/miter.aig" \
      > /dev/null 2> "$run/miter.warnings"
  fi

  # a constant output means the change was lost on the way
  read -r _ _ _ latches outputs _ < "$run/miter.aig"
  if [ "$outputs" != 1 ] || [ "$(sed -n "$((latches + 2))p" "$run/miter.aig" | tr -d '\n')" = 0 ]; then
    echo "$number $scope $form: the checked output is constant" | tee "$run/$engine.result"
    exit 1
  fi

  prepare="read_aiger $run/miter.aig; strash; &get; &scl; &lcorr; &scorr; &put; print_stats"
  case $engine in
    pdr) script="$prepare; pdr -v; write_cex -a $run/cex_pdr.aiw" ;;
    gla) script="$prepare; &get; &gla -v -T $((cpu / 4)); &gla_derive; &put; print_stats; pdr -v" ;;
    bmc) script="read_aiger $run/miter.aig; strash; print_stats; bmc3 -v -F ${BMC_DEPTH:-200}; write_cex -a $run/cex_bmc.aiw" ;;
    *) echo "unknown engine $engine" >&2; exit 2 ;;
  esac
  log=$run/$engine.log
  wall=$((cpu + cpu / 10 + 60))
  echo "prlimit --cpu=$cpu timeout $wall yosys-abc -c '$script'" > "$log.cmd"
  set +e
  /usr/bin/time -f "cpu %U user %S system %e wall" -o "$run/$engine.time" \
    prlimit --cpu="$cpu" timeout "$wall" yosys-abc -c "$script" > "$log" 2>&1
  status=$?
  set -e
  "$here/outcome.sh" "$run" "$engine" "$number $scope $form $engine cpu_limit=$cpu exit=$status"
}

main "$@"
exit
