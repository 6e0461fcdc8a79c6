{
 "top": "vettore_rmp",
 "files": [
  "rtl/lib/rmp_clock_gate.sv",
  "rtl/lib/rmp_clock_mux.sv",
  "rtl/lib/rmp_regfile_128x64.sv",
  "rtl/lib/rmp_regfile_64x64.sv",
  "rtl/lib/rmp_reset_sync.sv",
  "rtl/lib/rmp_sram_256x128.sv",
  "rtl/lib/rmp_sram_256x64.sv",
  "rtl/lib/rmp_sram_64x256.sv",
  "rtl/lib/rmp_sync.sv",
  "rtl/port/rmp_ack_matcher.sv",
  "rtl/port/rmp_first_set.sv",
  "rtl/port/rmp_loss_detect.sv",
  "rtl/port/rmp_port.sv",
  "rtl/port/rmp_port_regs.sv",
  "rtl/port/rmp_replay_buffer.sv",
  "rtl/port/rmp_replay_engine.sv",
  "rtl/port/rmp_rx_elastic.sv",
  "rtl/port/rmp_rx_parse.sv",
  "rtl/port/rmp_saturating_counter.sv",
  "rtl/port/rmp_slot_address.sv",
  "rtl/port/rmp_slot_tags.sv",
  "rtl/port/rmp_tx.sv",
  "rtl/port/rmp_tx_queue.sv",
  "rtl/top/rmp_ack_router.sv",
  "rtl/top/rmp_band_stage.sv",
  "rtl/top/rmp_regs.sv",
  "rtl/top/rmp_reorder.sv",
  "rtl/top/rmp_reorder_abort.sv",
  "rtl/top/rmp_reorder_lane.sv",
  "rtl/top/rmp_reorder_memory.sv",
  "rtl/top/rmp_reorder_port.sv",
  "rtl/top/rmp_reorder_regs.sv",
  "rtl/top/rmp_reorder_tags.sv",
  "rtl/top/rmp_reorder_timer.sv",
  "rtl/top/rmp_reorder_walker.sv",
  "rtl/top/rmp_req_ingress.sv",
  "rtl/top/rmp_rsp_egress.sv",
  "rtl/top/rmp_sequencer.sv",
  "rtl/top/rmp_sequencer_abort.sv",
  "rtl/top/rmp_sequencer_ackqueue.sv",
  "rtl/top/rmp_sequencer_channel.sv",
  "rtl/top/rmp_sequencer_first.sv",
  "rtl/top/rmp_sequencer_port.sv",
  "rtl/top/rmp_sequencer_ring.sv",
  "rtl/top/vettore_rmp.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.96,
   "target_ns": 0.96
  },
  {
   "port": "tx_clk",
   "period_ns": 0.96,
   "target_ns": 0.96
  },
  {
   "port": "rx_clk0",
   "period_ns": 0.9599,
   "target_ns": 0.9599
  },
  {
   "port": "rx_clk1",
   "period_ns": 0.9599,
   "target_ns": 0.9599
  },
  {
   "port": "rx_clk2",
   "period_ns": 0.9599,
   "target_ns": 0.9599
  },
  {
   "port": "rx_clk3",
   "period_ns": 0.9599,
   "target_ns": 0.9599
  },
  {
   "port": "rx_clk4",
   "period_ns": 0.9599,
   "target_ns": 0.9599
  },
  {
   "port": "rx_clk5",
   "period_ns": 0.9599,
   "target_ns": 0.9599
  },
  {
   "port": "rx_clk6",
   "period_ns": 0.9599,
   "target_ns": 0.9599
  },
  {
   "port": "rx_clk7",
   "period_ns": 0.9599,
   "target_ns": 0.9599
  },
  {
   "port": "reg_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "tx_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n0",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n1",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n2",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n3",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n4",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n5",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n6",
   "active": "low",
   "sync": false
  },
  {
   "port": "rx_rst_n7",
   "active": "low",
   "sync": false
  },
  {
   "port": "reg_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "vettore_rmp_tb",
  "files": [
   "tb/rmp_tb_pkg.sv",
   "tb/rmp_tb_peer_pkg.sv",
   "tb/rmp_tb_tests.sv",
   "tb/rmp_tb_host.sv",
   "tb/rmp_tb_peer.sv",
   "tb/rmp_tb_registers.sv",
   "tb/vettore_rmp_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=directed",
   "+test=retry_exhaust,timeout_scan,scan_refusal",
   "+test=one_way,loss_records",
   "+test=reset_core",
   "+test=resets",
   "+test=skew,random_reads",
   "+test=workload",
   "+test=random +seed=1",
   "+test=random +seed=2",
   "+test=ack_ahead,held_tags,tag_beside_discard",
   "+test=stale_session,split_loss",
   "+test=slow_responder"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "tb/rmp_tb_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram_256x64",
  "fakeregfile_128x64",
  "fakeregfile_64x64",
  "fakeram7_64x256",
  "rmp_port"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/vettore_rmp/config.mk",
  "sdc": [
   "constraints/vettore_rmp.func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_store_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Management of the Router's Input Buffer for MPP Computers with a Double-Loop Hypercube Interconnect Network"
  ]
 }
}