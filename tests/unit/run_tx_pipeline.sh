#!/bin/sh
# compile the CK_TX pipeline bench with Icarus; ASAP7 cell models come from the installed platform
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/rtl_a/unit}
mkdir -p "$out"
iverilog -g2012 -o "$out/pipeline.vvp" \
  "$root/tests/unit/tx_pipeline_tb.sv" \
  "$root/rtl/clock_gate.sv" "$root/rtl/credit_arbiter.sv" "$root/rtl/flit_packer.sv" \
  "$root/rtl/crc64.sv" "$root/rtl/fec_encoder.sv" "$root/rtl/replay_ctrl.sv" \
  "$root/rtl/replay_buffer.sv" "$root/rtl/replay_ram.sv" "$root/rtl/tx_output.sv" \
  "$root/models/fakeram_256x128.sv" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" 2>&1 |
  grep -v "constant selects\|System task\|cannot be synthesized\|ifnone" || true
