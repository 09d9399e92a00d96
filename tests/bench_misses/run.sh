#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../.."

out=build/bench_misses
rm -rf "$out"
mkdir -p "$out"

# the sign-off design check writes the cell and macro models that its bench check builds with
timeout 600 signoff run signoff/fam.toml --only design --out "$out/signoff" > "$out/design.log" 2>&1
models=$out/signoff/design/models.sv
if ! grep -q "^PASS  design" "$out/design.log" || [ ! -f "$models" ]; then
  echo "BENCH FAIL error_burst not run: the design check gave no models (see $out/design.log)"
  exit 1
fi

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
if ! timeout 600 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe --prefix Vbench \
    --top-module fam_tb -o bench --x-initial unique --x-assign unique --output-groups 3 --output-split-cfuncs 1000 \
    -Itb -Irtl -I. "$models" $rtl $bench > "$out/build.log" 2>&1 \
  || ! timeout 1500 make -s -C "$out/obj" -f Vbench.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$out/build.log" 2>&1; then
  echo "BENCH FAIL error_burst not run: the bench did not build (see $out/build.log)"
  exit 1
fi

timeout 120 prlimit --fsize=50000000 --core=0 --stack=1000000000 "$out/obj/bench" +verilator+seed+1 +test=error_burst \
  "$@" +period_ns=1 > "$out/run.log" 2>&1
status=$?
verdict=$(grep -m1 -E "^BENCH (PASS|FAIL)" "$out/run.log")
if [ -z "$verdict" ]; then
  echo "BENCH FAIL error_burst gave no verdict, exit status $status (see $out/run.log)"
  exit 1
fi
echo "$verdict"

# a pass is a clean exit whose last bench line is BENCH PASS, with no failure or error anywhere in the log
last=$(grep -v -E "^(- |$)" "$out/run.log" | tail -n 1)
if [ "$verdict" != "BENCH PASS" ] || [ "$last" != "BENCH PASS" ] || [ $status -ne 0 ] \
    || grep -q -E "^BENCH FAIL|%Error" "$out/run.log"; then
  exit 1
fi
