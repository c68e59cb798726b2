#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/../.."
build=build/column
mkdir -p "$build"

# Verilator sees neither the specify block nor the delayed_* nets of the kit
# model, so the clock gate and its latch primitive are copied out with both
# stripped.
cell_library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
awk '/^primitive altos_latch \(/ { keep = 1 }
     keep { print }
     keep && /^endprimitive/ { exit }' "$cell_library" > "$build/icg_model.v"
awk '/^module ICGx1_ASAP7_75t_R / { keep = 1 }
     /specify/ { skip = 1 }
     keep && !skip { print }
     /endspecify/ { skip = 0 }
     keep && /^endmodule/ { exit }' "$cell_library" | sed 's/delayed_//g' >> "$build/icg_model.v"

rtl_files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ccache would write under HOME, which is empty in CI.
export OBJCACHE=

verilator --binary --timing --assert -j 4 -Wno-fatal --timescale 1ns/1ps \
  --top-module pfs_column_tb -Mdir "$build/obj" \
  $rtl_files sim/fakeregfile_128x64.sv "$build/icg_model.v" \
  tests/column/pfs_column_channel.sv tests/column/column_tb.sv \
  > "$build/build.log" 2>&1 || { tail -n 40 "$build/build.log"; exit 1; }

"$build/obj/Vpfs_column_tb" +verilator+error+limit+1000000 +verilator+quiet "$@" 2>&1 | tee "$build/sim.log"

[ "$(tail -n 1 "$build/sim.log")" = "COLUMN PASS" ]
