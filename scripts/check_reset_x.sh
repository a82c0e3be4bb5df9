#!/bin/bash
# four-state check: no control output of d2d_tx is unknown once reset has acted
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/reset_x}
mkdir -p "$build"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

iverilog -g2012 -o "$build/reset_x" -s reset_x_tb "$cells" sim/fakeram7_128x64.sv $rtl \
  tests/cases/reset_x_tb.sv > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

# both resets released together, rst_n released first, and clk_cfg stopped through rst_n
status=0
for order in together core_first cfg_stopped; do
  vvp -n "$build/reset_x" "+order=$order" > "$build/$order.log"
  tail -5 "$build/$order.log"
  grep -q "^RESET-X PASS" "$build/$order.log" || status=1
done
exit $status
