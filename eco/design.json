{
 "top": "link_tx",
 "files": [
  "build/eco/src/rtl/ack_sync.sv",
  "build/eco/src/rtl/cfg_regs.sv",
  "build/eco/src/rtl/clock_gate.sv",
  "build/eco/src/rtl/crc64.sv",
  "build/eco/src/rtl/credit_arbiter.sv",
  "build/eco/src/rtl/fab_clock_root.sv",
  "build/eco/src/rtl/fab_ingress.sv",
  "build/eco/src/rtl/fec_encoder.sv",
  "build/eco/src/rtl/flit_packer.sv",
  "build/eco/src/rtl/link_reset.sv",
  "build/eco/src/rtl/link_tx.sv",
  "build/eco/src/rtl/mailbox.sv",
  "build/eco/src/rtl/nak_sync.sv",
  "build/eco/src/rtl/queue_ram.sv",
  "build/eco/src/rtl/rate_ctrl.sv",
  "build/eco/src/rtl/replay_buffer.sv",
  "build/eco/src/rtl/replay_ctrl.sv",
  "build/eco/src/rtl/replay_ram.sv",
  "build/eco/src/rtl/reset_sync.sv",
  "build/eco/src/rtl/status_in.sv",
  "build/eco/src/rtl/sync_bit.sv",
  "build/eco/src/rtl/tx_clock_mux.sv",
  "build/eco/src/rtl/tx_output.sv",
  "build/eco/src/rtl/vc_queue.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "ck_txf",
   "period_ns": 0.941176,
   "target_ns": 0.941176
  },
  {
   "port": "ck_fab",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "ck_txh",
   "period_ns": 1.882353,
   "target_ns": 1.882353
  },
  {
   "port": "ck_scan",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_fab_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_tx_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "link_tx_tb",
  "files": [
   "tb/link_tx_flit_pkg.sv",
   "tb/link_tx_score_pkg.sv",
   "tb/fabric_driver.sv",
   "tb/link_partner.sv",
   "tb/link_tx_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=workload_half",
   "+test=replay",
   "+test=rate_switch",
   "+test=reset_fab",
   "+test=reset_tx",
   "+test=config",
   "+test=backpressure",
   "+test=nak_latency",
   "+test=acks",
   "+test=idle_credit",
   "+test=vectors"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/link_tx_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "build/eco/src/constraints/full.sdc"
  ]
 },
 "goal": {
  "figure": "bench_payload_full_gbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
