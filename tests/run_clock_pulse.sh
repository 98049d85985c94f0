#!/bin/bash
set -u
cd "$(dirname "$0")/.."

# a patched copy of the RTL and this bench can stand in for the release's own
rtl=${RTL:-rtl}
bench=${BENCH:-tests/clock_pulse_tb.sv}
top=${TOP:-clock_pulse_tb}
out=${OUT:-build/tb/${top%_tb}}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -j "${JOBS:-4}" \
  --top-module "$top" -Mdir "$out/obj" \
  tb/link_tx_flit_pkg.sv tb/link_tx_score_pkg.sv tb/fabric_driver.sv tb/link_partner.sv \
  "$bench" "$rtl"/*.sv models/*.sv \
  -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  -v "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "clock pulse test: build failed"; exit 1; }

"$out/obj/V$top" > "$out/run.log" 2>&1
grep -v '^- ' "$out/run.log" | tail -15
if [ "$(grep -v '^- ' "$out/run.log" | tail -1)" != "BENCH PASS" ]; then
  echo "clock pulse test: FAIL"
  exit 1
fi
echo "clock pulse test: PASS"
