#!/bin/bash
# usage: netlist.sh MUTANTS_DIR BUILD_DIR MUTANT|signoff
set -euo pipefail

mutants=$(realpath "$1")
build=$(mkdir -p "$2" && realpath "$2")
number=$3
here=$(dirname "$(realpath "$0")")

# the sign-off's own netlist of all mutants, its selector left open
if [ "$number" = signoff ]; then
  base=$build/signoff_base.json
  [ -s "$base" ] && exit 0
  awk '/^module signoff_select/ { skip = 1 } !skip { print } skip && /^endmodule/ { skip = 0 }' \
    "$mutants/mutated.v" > "$build/mutated_body.v"
  read="read_verilog -sv $build/mutated_body.v"
else
  base=$build/base_$number.json
  [ -s "$base" ] && exit 0
  python3 "$here/mutate.py" "$mutants/rtl.json" "$number" "$build/rtl_$number.json"
  read="read_json $build/rtl_$number.json"
fi

yosys -q -l "$base.log" -p "
  $read
  read_verilog -sv $here/cells.v
  hierarchy -top bva
  proc
  flatten
  memory -nomap
  memory_map
  dffunmap
  opt_clean
  write_json $base.tmp" > /dev/null 2>&1
mv "$base.tmp" "$base"
