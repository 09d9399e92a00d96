#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/xsim
mkdir -p "$out"
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

# the bench goes first, so its timescale covers the RTL
if ! iverilog -g2012 "$@" -o "$out/reset_x.vvp" -s fam_reset_x_tb tests/reset_x/fam_reset_x_tb.sv \
    sim/fakeram_256x64.sv sim/fakeram_256x128.sv sim/fakeram7_128x64.sv $rtl \
    "$kit"/asap7sc7p5t_*_RVT_*.v > "$out/compile.log" 2>&1; then
  grep -v "sorry:" "$out/compile.log" >&2
  echo "RESET_X FAIL: Icarus could not build the RTL (see $out/compile.log)" >&2
  exit 1
fi

vvp -n "$out/reset_x.vvp" | tee "$out/run.log"
grep -q "^RESET_X PASS" "$out/run.log"
