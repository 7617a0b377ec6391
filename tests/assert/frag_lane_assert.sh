#!/bin/sh
# The lane's bench runs with the RTL's immediate assertions enabled (verilator --assert),
# which the bench of the sign-off command builds without. Each run of the lane's bench
# (the plusargs of designs/frag_lane.json) must end with BENCH PASS and no failed
# assertion. Arguments: rtl files to use in place of the lane's design list.
set -e
cd "$(dirname "$0")/../.."
out=build/tb_lane/assert
rm -rf "$out"
mkdir -p "$out"

if [ "$#" -gt 0 ]; then
  files="$*"
else
  files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/frag_lane.json"))["files"]))')
fi
tests=$(python3 -c 'import json; print(" ".join(json.load(open("designs/frag_lane.json"))["bench"]["plusargs"]))')

verilator --assert --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir "$out/obj" --cc --main --exe \
  --top-module frag_lane_tb -o bench --x-initial unique --x-assign unique -Itb -Irtl \
  tests/xprop/icg_model.v tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv $files tb/frag_lane_tb.sv \
  > "$out/compile.log" 2>&1 || { tail -n 20 "$out/compile.log"; echo "ASSERT FAIL: compile"; exit 1; }
make -s -C "$out/obj" -f Vfrag_lane_tb.mk -j "${ASSERT_JOBS:-4}" OPT_FAST=-O1 OPT_GLOBAL=-O1 \
  >> "$out/compile.log" 2>&1 || { tail -n 20 "$out/compile.log"; echo "ASSERT FAIL: build"; exit 1; }

failed=0
for t in $tests; do
  name=${t#+test=}
  if "$out/obj/bench" +verilator+seed+1 "$t" +period_ns=0.889 > "$out/$name.log" 2>&1 \
      && grep -q "^BENCH PASS" "$out/$name.log" && ! grep -q "Assertion failed" "$out/$name.log"; then
    echo "pass  $name"
  else
    echo "FAIL  $name"
    grep -m 3 "Assertion failed\|BENCH FAIL\|Error" "$out/$name.log" || tail -n 5 "$out/$name.log"
    failed=$((failed + 1))
  fi
done
[ "$failed" -eq 0 ] && echo "ASSERT PASS" || { echo "ASSERT FAIL: $failed runs"; exit 1; }
