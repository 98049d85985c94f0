{
 "top": "link_tx",
 "files": [
  "rtl/ack_sync.sv",
  "rtl/cfg_regs.sv",
  "rtl/clock_gate.sv",
  "rtl/crc64.sv",
  "rtl/credit_arbiter.sv",
  "rtl/fab_clock_root.sv",
  "rtl/fab_ingress.sv",
  "rtl/fec_encoder.sv",
  "rtl/flit_packer.sv",
  "rtl/link_reset.sv",
  "rtl/link_tx.sv",
  "rtl/mailbox.sv",
  "rtl/nak_sync.sv",
  "rtl/queue_ram.sv",
  "rtl/rate_ctrl.sv",
  "rtl/replay_buffer.sv",
  "rtl/replay_ctrl.sv",
  "rtl/replay_ram.sv",
  "rtl/reset_sync.sv",
  "rtl/status_in.sv",
  "rtl/sync_bit.sv",
  "rtl/tx_clock_mux.sv",
  "rtl/tx_output.sv",
  "rtl/vc_queue.sv"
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
   "constraints/full.sdc"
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
