#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
build=${1:-build/flow/checks/reset_x}
shift || true
mkdir -p "$build"

# CLOCK GATE MODEL
cell_library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
awk '/^primitive altos_latch \(/ { keep = 1 }
     keep { print }
     keep && /^endprimitive/ { exit }' "$cell_library" > "$build/icg_model.v"
awk '/^`timescale/ { scale = $0 }
     /^module ICGx1_ASAP7_75t_R / { print scale; keep = 1 }
     keep { print }
     keep && /^endmodule/ { exit }' "$cell_library" >> "$build/icg_model.v"

# BUILD
rtl_files=$(python3 -c 'import json, os; print(" ".join(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["files"]))')
iverilog -g2012 -o "$build/reset_x.vvp" -s reset_x_tb \
  ${RESET_X_BENCH:-tests/reset/reset_x_tb.sv} $rtl_files sim/fakeregfile_128x64.sv "$build/icg_model.v" \
  > "$build/build.log" 2>&1 || { grep -v "sorry: constant selects" "$build/build.log" | tail -n 40; exit 1; }

# RUN
vvp -n "$build/reset_x.vvp" "$@" > "$build/sim.log" 2>&1 || true
grep -E "^ERROR" "$build/sim.log" | head -n 40 || true

if grep "^RESET X PASS" "$build/sim.log"; then
  exit 0
fi
grep "^RESET X FAIL" "$build/sim.log" || echo "RESET X FAIL: the simulation ended without a verdict"
exit 1
