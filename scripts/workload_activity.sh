#!/usr/bin/env bash
set -euo pipefail

database=$(realpath "${1:?usage: workload_activity.sh DATABASE [BUILD]}")
build=${2:+$(realpath -m "$2")}
cd "$(dirname "$0")/.."
build=${build:-$PWD/build/flow/power/$(basename "$database" .odb)}
mkdir -p "$build"
jobs=${SIM_CORES:-4}

# NETLIST
start=$SECONDS
STAGE_IN=$database STAGE_OUT=$build/netlist.v ${OPENROAD:-openroad} -no_init -exit \
  tests/scan/write_netlist.tcl > "$build/netlist.log" 2>&1 || { tail -n 20 "$build/netlist.log"; exit 1; }
# The kit has RVT models only. The LVT and SLVT cells share their function, and the SAIF names
# instances and pins but no cells, so the simulated copy takes the RVT model for every cell.
sed -E 's/^( +[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$build/netlist.v" > "$build/netlist_rvt.v"
echo "ACTIVITY netlist $(grep -cE '^ +[A-Za-z0-9_]+ +[^ ]+ +\(' "$build/netlist.v") cells, $((SECONDS - start)) s"

# PORTS
# The bench instantiates the RTL top, and it holds scan_en, test_mode and scan_in at 0. A netlist input
# that the bench does not connect would sit at 0 without notice, so it stops the run.
inputs=$(sed -nE 's/^ input( \[[0-9]+:[0-9]+\])? ([A-Za-z0-9_]+);$/\2/p' "$build/netlist.v" | sort)
connected=$(sed -n '/^  tadley_pfs dut (/,/^  );/p' tb/tadley_pfs_tb.sv | sed -nE 's/^ *\.([A-Za-z0-9_]+) .*/\1/p' | sort)
open=$(comm -23 <(echo "$inputs") <(echo "$connected"))
if [ -n "$open" ]; then
  echo "ACTIVITY FAIL: netlist inputs that the bench leaves open:" $open
  exit 1
fi

# SEQUENTIAL MODELS
# The kit models its flip-flops and clock gates with UDP tables, which Verilator updates at once, so a
# flip-flop behind a clock buffer took its neighbour's new value. These models update with nonblocking
# assignments instead. A sequential cell that is not listed here stops the build as a missing module.
{
  echo '`timescale 1ns/1ps'
  for size in 1 2 3; do
    printf 'module DFFHQNx%s_ASAP7_75t_R (output reg QN, input D, input CLK);\n' $size
    printf '  always @(posedge CLK) QN <= ~D;\nendmodule\n'
  done
  for size in 1 2 3 4; do
    printf 'module SDFHx%s_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);\n' $size
    printf '  always @(posedge CLK) QN <= ~(SE ? SI : D);\nendmodule\n'
  done
  for size in 1 2 3 4 5 2p67DC 4DC 5p33DC 6p67DC 8DC; do
    printf 'module ICGx%s_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);\n  reg open;\n' $size
    printf '  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE;\n  assign GCLK = CLK & open;\nendmodule\n'
  done
  # SETN wins where both are low, as in the kit's table.
  cat <<'MODEL'
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule
MODEL
} > "$build/sequential.v"

# ACTIVITY DUMP
# The bench's own signals are left out of the trace, so the SAIF holds the netlist alone.
cat > "$build/activity.sv" <<'EOF'
module workload_activity;
  string path;
  initial begin
    if (!$value$plusargs("saif=%s", path))
      path = "workload.saif";
    $dumpfile(path);
    $dumpvars;
  end
endmodule

bind tadley_pfs_tb workload_activity activity ();
EOF
cat > "$build/trace.vlt" <<'EOF'
`verilator_config
tracing_off -scope "tadley_pfs_tb" -levels 1
EOF

# BUILD
# Synthesis names most cells and nets with a leading underscore, which Verilator leaves out of a trace
# unless --trace-underscore is given. The model is compiled at -O0, because the build of the flat netlist
# takes minutes and the run about one.
start=$SECONDS
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
verilator --binary --timing --trace-saif --trace-underscore -j "$jobs" --output-split 20000 --output-split-cfuncs 2000 \
  -MAKEFLAGS OPT_FAST=-O0 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module tadley_pfs_tb -Mdir "$build/obj" -o workload_sim \
  "$build/trace.vlt" tb/tadley_pfs_tb.sv "$build/netlist_rvt.v" sim/fakeregfile_128x64.sv "$build/activity.sv" \
  "$build/sequential.v" "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v \
  > "$build/build.log" 2>&1 || { grep -E '%Error' "$build/build.log" | head -n 40; exit 1; }
echo "ACTIVITY build $((SECONDS - start)) s"

# RUN
start=$SECONDS
rm -f "$build/workload.saif"
"$build/obj/workload_sim" +test=workload +saif="$build/workload.saif" > "$build/sim.log" 2>&1 || true
grep -E "^(ERROR|FIGURE|workload)" "$build/sim.log" | head -n 40 || true
echo "ACTIVITY run $((SECONDS - start)) s"

if ! grep -q "^BENCH PASS" "$build/sim.log"; then
  grep "^BENCH FAIL" "$build/sim.log" || echo "ACTIVITY FAIL: the netlist run ended without a verdict"
  exit 1
fi
if ! grep -q "(INSTANCE dut" "$build/workload.saif"; then
  echo "ACTIVITY FAIL: no dut scope in $build/workload.saif"
  exit 1
fi
echo "ACTIVITY PASS $build/workload.saif, scope tadley_pfs_tb/dut"
