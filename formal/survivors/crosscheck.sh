#!/bin/bash
# usage: crosscheck.sh MUTANTS_DIR BUILD_DIR MUTANT CPU_SECONDS
# proves the mutant built by mutate.py equal to the sign-off's own (mutated.v
# with the same number chosen), at every port and macro pin
set -euo pipefail

main() {
  mutants=$(realpath "$1")
  build=$(mkdir -p "$2" && realpath "$2")
  number=$3
  cpu=$4
  here=$(dirname "$(realpath "$0")")

  "$here/netlist.sh" "$mutants" "$build" signoff
  signoff=$build/signoff_base.json

  # our netlist of the same mutant
  "$here/netlist.sh" "$mutants" "$build" "$number"
  base=$build/base_$number.json

  run=$build/m${number}_check
  mkdir -p "$run"
  python3 "$here/prepare.py" "$base" "$number" "$run" --against "$signoff" > "$run/prepare.log"
  yosys -q -l "$run/miter.log" -p "
    read_json $run/gold.json
    rename bva gold
    read_json $run/gate.json
    rename bva gate
    miter -equiv -flatten gold gate miter
    hierarchy -top miter
    async2sync
    dffunmap
    formalff -clk2ff
    zinit -all
    setundef -zero
    opt -fast
    techmap
    opt -fast
    aigmap
    write_aiger -zinit $run/miter.aig" > /dev/null 2> "$run/miter.warnings"

  script="read_aiger $run/miter.aig; strash; print_stats; &get; &scl; &lcorr; &scorr; &put; print_stats; dprove"
  echo "prlimit --cpu=$cpu yosys-abc -c '$script'" > "$run/check.log.cmd"
  set +e
  /usr/bin/time -f "cpu %U user %S system %e wall" -o "$run/check.time" \
    prlimit --cpu="$cpu" timeout $((cpu + 60)) yosys-abc -c "$script" > "$run/check.log" 2>&1
  set -e
  if grep -q "Networks are equivalent\|Property proved\|UNSATISFIABLE" "$run/check.log"; then
    outcome="equal to the sign-off's mutant"
  elif grep -q "asserted in frame\|NOT EQUIVALENT\|SATISFIABLE" "$run/check.log"; then
    outcome="DIFFERENT from the sign-off's mutant"
  else
    outcome=undecided
  fi
  echo "$number crosscheck $(tail -1 "$run/check.time") : $outcome" | tee "$run/check.result"
}

main "$@"
exit
