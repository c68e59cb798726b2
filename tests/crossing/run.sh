#!/usr/bin/env bash
set -euo pipefail

if [ $# -ne 1 ] || [ ! -d "$1" ]; then
  echo "usage: $0 RTL_DIR" >&2
  exit 2
fi
rtl_dir=$(cd "$1" && pwd)
bench_dir=$(cd "$(dirname "$0")" && pwd)
build=${CROSSING_BUILD:-$(mktemp -d "${TMPDIR:-/tmp}/pfs_crossing.XXXXXX")}
mkdir -p "$build"
simulator=${SIMULATOR:-$(command -v verilator > /dev/null && echo verilator || echo icarus)}

# CLOCK GATE MODEL
# The kit model is read where it is installed and is never copied into the
# tree. Verilator does not drive the delayed_* nets from the specify block, so
# the block is stripped and the plain nets are used in that build.
cell_library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$cell_library" ]; then
  echo "CROSSING FAIL: no cell model at $cell_library"
  exit 1
fi
awk '/^primitive altos_latch \(/ { keep = 1 }
     keep { print }
     keep && /^endprimitive/ { exit }' "$cell_library" > "$build/icg_model.v"
if [ "$simulator" = verilator ]; then
  awk '/^module ICGx1_ASAP7_75t_R / { keep = 1 }
       /specify/ { skip = 1 }
       keep && !skip { print }
       /endspecify/ { skip = 0 }
       keep && /^endmodule/ { exit }' "$cell_library" | sed 's/delayed_//g' >> "$build/icg_model.v"
else
  awk '/^module ICGx1_ASAP7_75t_R / { keep = 1 }
       keep { print }
       keep && /^endmodule/ { exit }' "$cell_library" >> "$build/icg_model.v"
fi

# BUILD
sources=("$bench_dir/crossing_tb.sv"
         "$rtl_dir/pfs_synchronizer.sv" "$rtl_dir/pfs_reset_synchronizer.sv" "$rtl_dir/pfs_clock_gate.sv"
         "$rtl_dir/pfs_apb_registers.sv" "$rtl_dir/pfs_config_sync.sv"
         "$build/icg_model.v")
if [ "$simulator" = verilator ]; then
  # ccache would write under HOME, which can be empty.
  export OBJCACHE=
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps \
    --top-module pfs_crossing_tb -Mdir "$build/obj" "${sources[@]}" \
    > "$build/build.log" 2>&1 || { tail -n 40 "$build/build.log"; exit 1; }
  command=("$build/obj/Vpfs_crossing_tb" +verilator+quiet)
else
  iverilog -g2012 -o "$build/crossing.vvp" -s pfs_crossing_tb "${sources[@]}" \
    > "$build/build.log" 2>&1 || { tail -n 40 "$build/build.log"; exit 1; }
  command=(vvp -n "$build/crossing.vvp")
fi

# RUN
status=0
"${command[@]}" > "$build/sim.log" 2>&1 || status=$?
sed '/^CROSSING \(PASS\|FAIL\)/q' "$build/sim.log"

if [ "$status" -eq 0 ] && grep -q "^CROSSING PASS" "$build/sim.log"; then
  exit 0
fi
grep -q "^CROSSING " "$build/sim.log" || echo "CROSSING FAIL: the simulation ended without a verdict"
exit $(( status == 0 ? 1 : status ))
