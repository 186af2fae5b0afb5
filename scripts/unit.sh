#!/usr/bin/env bash
# unit benches: every tests/unit/*_tb.sv against the RTL, each must end with BENCH PASS
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/unit
mkdir -p "$out"
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
cells="-DFUNCTIONAL -DUNIT_DELAY= $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
benches=(tests/unit/*_tb.sv)
passed=0
failed=0

if [ ! -e "${benches[0]}" ]; then
  echo "no unit bench found"
  exit 1
fi

for bench in "${benches[@]}"; do
  name=$(basename "$bench" .sv)
  dir=$out/$name
  rm -rf "$dir"
  if verilator --binary --timing -j "${THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style --top-module "$name" \
       -Mdir "$dir" $cells $sram $rtl "$bench" >"$out/$name.build.log" 2>&1 \
     && timeout 300 "$dir/V$name" >"$out/$name.log" 2>&1 \
     && ! grep -q "BENCH FAIL" "$out/$name.log" \
     && [ "$(grep "^BENCH" "$out/$name.log" | tail -n 1)" = "BENCH PASS" ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (see $out/$name.log and $out/$name.build.log)"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
