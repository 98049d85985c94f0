#!/bin/sh
# usage: run_tx_tests.sh [--faults]; with --faults every check is also given a wrong input that it must reject
root=$(cd "$(dirname "$0")/../.." && pwd)
unit=$root/tests/unit
out=$root/build/rtl_a/unit
mkdir -p "$out"
cd "$out" || exit 1
failed=0

check() {
  name=$1
  shift
  if "$@" > "$name.txt" 2>&1; then
    echo "pass  $name"
  else
    echo "FAIL  $name"
    tail -5 "$name.txt"
    failed=1
  fi
}

refuse() {
  name=$1
  shift
  if "$@" > "$name.txt" 2>&1; then
    echo "FAIL  $name (a wrong input was accepted)"
    failed=1
  else
    echo "pass  $name (wrong input rejected)"
  fi
}

# CRC and FEC
python3 "$unit/tx_crc_fec.py" generate --input flits.hex --flits 64
iverilog -g2012 -o crc_fec.vvp "$unit/tx_crc_fec_tb.sv" "$root/rtl/crc64.sv" "$root/rtl/fec_encoder.sv" 2> crc_fec_build.txt || failed=1
vvp -n crc_fec.vvp +in=flits.hex +out=crc_fec_out.hex +words=256 > /dev/null
check crc_fec python3 "$unit/tx_crc_fec.py" check --input flits.hex --output crc_fec_out.hex
model_flits=$root/tests/cases/flits.hex
python3 "$unit/tx_crc_fec.py" generate --input model_in.hex --model "$model_flits"
vvp -n crc_fec.vvp +in=model_in.hex +out=model_out.hex +words="$(grep -c . model_in.hex)" > /dev/null
check crc_fec_model python3 "$unit/tx_crc_fec.py" check --input model_in.hex --output model_out.hex --model "$model_flits"

# pipeline scenarios
"$unit/run_tx_pipeline.sh" "$out" || failed=1
run() {
  name=$1
  shift
  vvp -n pipeline.vvp +log="$name.log" "$@" > /dev/null
}

run stream +vcs=255 +words=100 +cycles=1200
check stream python3 "$unit/tx_pipeline.py" stream.log --expect-all --expect-full --min-gbps 476
run one_vc +vcs=1 +words=600 +cycles=2000
check one_vc python3 "$unit/tx_pipeline.py" one_vc.log --expect-all --expect-full --min-gbps 476
run two_vc +vcs=129 +words=300 +cycles=2000
check two_vc python3 "$unit/tx_pipeline.py" two_vc.log --expect-all --expect-full --min-gbps 476
run window_125 +vcs=255 +words=300 +cycles=4000 +round_trip=505
check window_125 python3 "$unit/tx_pipeline.py" window_125.log --expect-all --expect-full --min-gbps 476
run window_full +vcs=255 +words=150 +cycles=4000 +round_trip=700
check window_full python3 "$unit/tx_pipeline.py" window_full.log --expect-all
for phase in 0 1 2 3; do
  run nak_$phase +vcs=255 +words=150 +cycles=2000 +nak=$((500 + phase)) +nak_back=5
  check nak_$phase python3 "$unit/tx_pipeline.py" nak_$phase.log --expect-all --expect-replays 7 --nak-latency 6
done
run nak_restart +vcs=255 +words=150 +cycles=2000 +nak=500 +nak_back=10 +nak2=520 +nak2_back=9
check nak_restart python3 "$unit/tx_pipeline.py" nak_restart.log --expect-all --expect-replays 15
run nak_late +vcs=255 +words=150 +cycles=2000 +nak=500 +nak_back=10 +nak2=505 +nak2_back=3
check nak_late python3 "$unit/tx_pipeline.py" nak_late.log --expect-all --expect-replays 12
run timer_limit +vcs=255 +words=400 +cycles=4000 +ack_stop=600 +timeout=300 +limit=3
check timer_limit python3 "$unit/tx_pipeline.py" timer_limit.log --expect-link-down
run credit_limit +vcs=255 +words=100 +cycles=1500 +slots=40 +returns=0
check credit_limit python3 "$unit/tx_pipeline.py" credit_limit.log --expect-words 10
run credit_raise +vcs=255 +words=100 +cycles=1500 +slots=40 +returns=0 +limit_cycle=600 +new_slots=80
check credit_raise python3 "$unit/tx_pipeline.py" credit_raise.log --expect-words 20
run credit_error +vcs=255 +words=100 +cycles=1500 +slots=40 +returns=2 +extra_return=50
check credit_error python3 "$unit/tx_pipeline.py" credit_error.log --expect-words 20 --expect-credit-errors 8
run hold +vcs=255 +words=150 +cycles=2000 +hold=501 +hold_length=30
check hold python3 "$unit/tx_pipeline.py" hold.log --expect-all
run hold_replay +vcs=255 +words=150 +cycles=2000 +nak=500 +nak_back=8 +hold=510 +hold_length=30
check hold_replay python3 "$unit/tx_pipeline.py" hold_replay.log --expect-all

# whole link_tx with the fabric-side units, from the fabric and status pins to the north pins
kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
iverilog -g2012 -o top.vvp -s tx_top_smoke_tb "$unit/tx_top_smoke_tb.sv" "$root"/rtl/*.sv "$root"/models/*.sv \
  "$kit/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$kit/asap7sc7p5t_AO_RVT_TT_201020.v" \
  "$kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" 2> top_build.txt || failed=1
vvp -n top.vvp +log=top_stream.log +words=200 +cycles=4000 > /dev/null
check top_stream python3 "$unit/tx_pipeline.py" top_stream.log --expect-all --expect-full --min-gbps 476 --settled-fields 100
vvp -n top.vvp +log=top_one_vc.log +vcs=1 +words=400 +cycles=4000 > /dev/null
check top_one_vc python3 "$unit/tx_pipeline.py" top_one_vc.log --expect-all --expect-full --min-gbps 476 --settled-fields 100
for offset in 0 1 2 3; do
  vvp -n top.vvp +log=top_nak_$offset.log +nak=$((200 + offset)) +words=60 > /dev/null
  check top_nak_$offset python3 "$unit/tx_pipeline.py" top_nak_$offset.log --expect-all --settled-fields 100 --nak-budget 10
done

if [ "$1" = "--faults" ]; then
  refuse fault_crc_byte python3 "$unit/tx_crc_fec.py" check --input flits.hex --output crc_fec_out.hex --corrupt 100
  refuse fault_fec_byte python3 "$unit/tx_crc_fec.py" check --input flits.hex --output crc_fec_out.hex --corrupt 250
  refuse fault_model_flit python3 "$unit/tx_crc_fec.py" check --input model_in.hex --output model_out.hex --model "$model_flits" --corrupt 252
  refuse fault_payload python3 "$unit/tx_pipeline.py" stream.log --expect-all --corrupt
  run one_vc_slow +vcs=1 +words=600 +cycles=2000 +crossing=8
  refuse fault_throughput python3 "$unit/tx_pipeline.py" one_vc_slow.log --expect-full --min-gbps 476
  refuse fault_nak_latency python3 "$unit/tx_pipeline.py" nak_2.log --nak-latency 2
  refuse fault_replay_count python3 "$unit/tx_pipeline.py" nak_late.log --expect-replays 13
  refuse fault_link_down python3 "$unit/tx_pipeline.py" stream.log --expect-link-down
  refuse fault_credit python3 "$unit/tx_pipeline.py" credit_limit.log --expect-words 11
  refuse fault_top_nak_budget python3 "$unit/tx_pipeline.py" top_nak_0.log --settled-fields 100 --nak-budget 4
fi

exit $failed
