#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
database=${1:-build/flow/3_3_scan.odb}
build=${2:-build/flow/checks/scan_shift}
shift 2 || shift $#
mkdir -p "$build"

# NETLIST
STAGE_IN=$database STAGE_OUT=$build/netlist.v ${OPENROAD:-openroad} -no_init -exit \
  tests/scan/write_netlist.tcl > "$build/netlist.log" 2>&1 || { tail -n 20 "$build/netlist.log"; exit 1; }
flops=$(grep -cE '^ *SDFH' "$build/netlist.v" || true)

# CELL MODELS
# The kit ships RVT models only. The LVT and SLVT cells share their function, so the RVT
# modules are copied under the other two suffixes.
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
for vt in R L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v \
    "$models/asap7sc7p5t_SEQ_RVT_TT_220101.v"
done > "$build/cells.v"

# BUILD
iverilog -g2012 -o "$build/scan_shift.vvp" -s scan_shift_tb \
  tests/scan/scan_shift_tb.sv "$build/netlist.v" sim/fakeregfile_128x64.sv "$build/cells.v" \
  > "$build/build.log" 2>&1 || { grep -v "sorry:" "$build/build.log" | tail -n 40; exit 1; }

# RUN
vvp -n "$build/scan_shift.vvp" +flops="$flops" "$@" > "$build/sim.log" 2>&1 || true
grep -E "^(ERROR|chain)" "$build/sim.log" | head -n 60 || true

if grep "^SCAN SHIFT PASS" "$build/sim.log"; then
  exit 0
fi
grep "^SCAN SHIFT FAIL" "$build/sim.log" || echo "SCAN SHIFT FAIL: the simulation ended without a verdict"
exit 1
