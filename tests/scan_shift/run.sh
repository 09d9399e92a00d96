#!/usr/bin/env bash
# usage: [CUT=CHAIN] tests/scan_shift/run.sh NETLIST.v|DATABASE.odb CHAINS.tsv [WORK]
set -euo pipefail

fail() {
  echo "SCAN SHIFT FAIL: $*" >&2
  exit 1
}

root=$(cd "$(dirname "$0")/../.." && pwd)
bench=$root/tests/scan_shift
design=${1:?usage: run.sh NETLIST.v|DATABASE.odb CHAINS.tsv [WORK]}
listing=${2:?usage: run.sh NETLIST.v|DATABASE.odb CHAINS.tsv [WORK]}
work=${3:-$root/build/scan/shift}
cut=${CUT:-}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lib_dir=$flow_home/platforms/asap7/lib/NLDM
threads=4
export TMPDIR=/tmp

for tool in yosys verilator python3; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[[ -s $design ]] || fail "no netlist or database at $design"
[[ -s $listing ]] || fail "no chain listing at $listing"
[[ -d $lib_dir ]] || fail "no ASAP7 Liberty folder at $lib_dir"
if [[ -n $cut ]]; then
  work=$work/cut$cut
fi
mkdir -p "$work"
rm -rf "$work/obj" "$work"/{written.v,netlist.v,cells.v,clock_gates.v,build.log,shift.log}

# netlist, without the port-less tap, fill and decap cells
netlist=$design
if [[ $design == *.odb ]]; then
  command -v openroad > /dev/null || fail "openroad is not installed"
  echo "read_db $design" > "$work/write_netlist.tcl"
  echo "write_verilog $work/written.v" >> "$work/write_netlist.tcl"
  openroad -exit -no_init -no_splash -threads $threads "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 \
    || fail "openroad could not write a netlist from $design (see $work/write_netlist.log)"
  netlist=$work/written.v
fi
sed -E '/^ +[A-Za-z0-9_]+ +[^ ]+ +\(\);$/d' "$netlist" > "$work/netlist.v"

# chain listing: sixteen chains within one flop of each other, every scan flop in one of them,
# and none ending on a synchronizer's first stage
scan_flops=$(grep -cE '^ +SDFH' "$work/netlist.v" || true)
awk -F'\t' -v flops="$scan_flops" '
  NR == 1 { next }
  { chains++; total += $2; if (min == "" || $2 < min) min = $2; if ($2 > max) max = $2 }
  $5 ~ /_sync\/first/ { print "chain " $1 " ends on synchronizer stage " $5; bad = 1 }
  END {
    if (chains != 16) { print chains " chains listed, not 16"; bad = 1 }
    if (max - min > 1) { print "chain lengths range from " min " to " max; bad = 1 }
    if (total != flops) { print total " flops listed in chains, " flops " scan flops in the netlist"; bad = 1 }
    if (!bad) print "listing: 16 chains of " min " to " max " flops, " total " scan flops, none ends on a synchronizer first stage"
    exit bad
  }' "$listing" || fail "the chain listing $listing does not fit the netlist"

if [[ -n $cut ]]; then
  last=$(awk -F'\t' -v chain="$cut" '$1 == chain { print $5 }' "$listing")
  [[ -n $last ]] || fail "chain $cut is not in $listing"
  python3 - "$work/netlist.v" "$last" <<'EOF' || fail "could not cut chain $cut"
import re
import sys

path, name = sys.argv[1], sys.argv[2].replace("\\", "")
text = open(path).read()
start = re.search(r"\\?" + re.escape(name) + r"\s+\(", text)
end = text.index(");", start.end())
cell = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start.end():end], count=1)
open(path, "w").write(text[:start.end()] + cell + text[end:])
print(f"cut: SI of {name} tied low")
EOF
fi

# cell models from the typical Liberty; read_liberty leaves out the clock gates, so they get their own
libs=$(ls "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_nldm_2*.lib*) \
  || fail "typical Liberty files missing in $lib_dir"
yosys -q -l "$work/cells.log" -p "$(for lib in $libs; do echo -n "read_liberty -ignore_miss_func $lib; "; done) write_verilog -noattr $work/cells.v" \
  || fail "yosys could not read the Liberty files"
for gate in $(grep -oE '^ +ICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+' "$work/netlist.v" | sort -u); do
  cat <<EOF
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg enabled;
  always @(CLK or ENA or SE)
    if (!CLK)
      enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF
done > "$work/clock_gates.v"

# build and shift
lengths=$(awk -F'\t' 'NR > 1 { printf "+length%d=%d +inversions%d=%d ", $1, $2, $1, $3 }' "$listing")
verilator --binary --timing -j $threads --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$work/obj" "$bench/scan_shift_tb.sv" "$work/netlist.v" "$work/cells.v" "$work/clock_gates.v" \
  "$root"/sim/*.sv > "$work/build.log" 2>&1 || fail "verilator could not build the bench (see $work/build.log)"
status=0
"$work/obj/Vscan_shift_tb" $lengths +verilator+rand+reset+2 +verilator+seed+7 > "$work/shift.log" 2>&1 || status=$?
cat "$work/shift.log"
[[ $status -eq 0 ]] && grep -q '^SCAN SHIFT PASS' "$work/shift.log" || fail "shift through $design (see $work/shift.log)"
