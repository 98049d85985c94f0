#!/bin/bash
# An RTL file given as an argument stands in for the file of the same name in rtl/.
set -u
cd "$(dirname "$0")/.."/..

out=build/checks/four_state
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

sources=()
for file in rtl/*.sv; do
  for replacement in "$@"; do
    [ "$(basename "$replacement")" = "$(basename "$file")" ] && file=$replacement
  done
  sources+=("$file")
done

iverilog -g2012 -o "$out/four_state.vvp" -s four_state_tb \
  tests/four_state/four_state_tb.sv "${sources[@]}" models/*.sv \
  -l "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  -l "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  -l "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  -l "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  -l "$cells/asap7sc7p5t_OA_RVT_TT_201020.v" \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "four state: FAIL: build failed"; exit 1; }

status=0
for run in "+reset=fab" "+reset=tx" "+reset=both" "+reset=tx +phy_stopped"; do
  vvp -n "$out/four_state.vvp" $run > "$out/run.log" 2>&1
  grep -v '^\$finish\|finish called' "$out/run.log" | tail -6
  grep -qx 'FOUR STATE PASS' "$out/run.log" || status=1
done

if [ $status -ne 0 ]; then
  echo "four state: FAIL"
  exit 1
fi
echo "four state: PASS"
