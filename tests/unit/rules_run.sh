#!/bin/bash
# replay range, NAK crossing, reset, NAK burst and NAK count benches. Every bench also runs with a
# wrong checker input, which must print FAIL.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/rtl_c/unit}
rtl=${RTL:-rtl}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"
cd "$root"

kit_cells="$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v $cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  $cells/asap7sc7p5t_AO_RVT_TT_201020.v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
status=0

build() {
  local name=$1
  shift
  if ! iverilog -g2012 -o "$out/$name.vvp" "$@" > "$out/$name.build.log" 2>&1; then
    echo "BUILD FAILED $name"
    status=1
    return 1
  fi
}

# a failing run shows its first error lines and its summary
run() {
  local name=$1
  local expect=$2
  shift 2
  local suffix
  suffix=$(echo "$*" | sed 's/+//g; s/ /./g')
  local log="$out/$name${suffix:+.$suffix}.log"
  vvp -n "$out/$name.vvp" "$@" > "$log" 2>&1
  if grep -q "^$expect " "$log"; then
    echo "ok   $name $* ($expect as expected)"
  else
    echo "BAD  $name $* (expected $expect, see $log)"
    grep "^ERROR" "$log" | head -4
    grep -v "^ERROR\|finish called" "$log" | tail -3
    status=1
  fi
}

build replay_range -s replay_range_tb tests/unit/replay_range_tb.sv $rtl/replay_ctrl.sv &&
{
  run replay_range PASS
  run replay_range FAIL +bad_low
}

build cdc_nak -s cdc_nak_tb tests/unit/cdc_nak_tb.sv $rtl/nak_sync.sv $rtl/sync_bit.sv &&
{
  run cdc_nak PASS
  run cdc_nak PASS +half
  run cdc_nak FAIL +bad_seq
  run cdc_nak FAIL +half +bad_bound
}

for vcs in 5 16; do
  build reset_ready_$vcs -s reset_ready_tb -P reset_ready_tb.NUM_VC=$vcs tests/unit/reset_ready_tb.sv $rtl/*.sv \
    models/*.sv $kit_cells &&
  {
    run reset_ready_$vcs PASS
    run reset_ready_$vcs FAIL +bad_sample
  }
done

build reset_pulse -s reset_pulse_tb tests/unit/reset_pulse_tb.sv $rtl/*.sv models/*.sv $kit_cells &&
{
  run reset_pulse PASS
  run reset_pulse FAIL +quick +bad_quiet
}

for vcs in 5 16; do
  build nak_burst_$vcs -s nak_burst_tb -P nak_burst_tb.NUM_VC=$vcs tests/unit/nak_burst_tb.sv $rtl/*.sv \
    models/*.sv $kit_cells &&
  {
    run nak_burst_$vcs PASS +copies=1
    run nak_burst_$vcs PASS +copies=9
    run nak_burst_$vcs PASS +copies=14
    run nak_burst_$vcs PASS +copies=9 +switch
    run nak_burst_$vcs FAIL +copies=1 +bad_restart
    run nak_burst_$vcs FAIL +copies=9 +bad_restart
  }
done

for vcs in 5 16; do
  build nak_count_$vcs -s nak_count_tb -P nak_count_tb.NUM_VC=$vcs tests/unit/nak_count_tb.sv $rtl/*.sv \
    models/*.sv $kit_cells &&
  {
    run nak_count_$vcs PASS
    run nak_count_$vcs PASS +half
    run nak_count_$vcs PASS +gap=1
    run nak_count_$vcs PASS +gap=3
    run nak_count_$vcs PASS +half +gap=1
    run nak_count_$vcs PASS +half +gap=3
    run nak_count_$vcs PASS +swap
    run nak_count_$vcs PASS +half +swap
    run nak_count_$vcs FAIL +bad_count
    run nak_count_$vcs FAIL +half +bad_count
  }
done

exit $status
