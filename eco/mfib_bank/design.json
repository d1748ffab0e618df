{
 "top": "mfib_bank",
 "files": [
  "rtl/mfib_pkg.sv",
  "rtl/mfib_hash_pkg.sv",
  "rtl/mfib_bank_pkg.sv",
  "eco/mfib_bank/rtl/mfib_bank.sv",
  "rtl/mfib_bank_aging.sv",
  "rtl/mfib_bank_bucket.sv",
  "rtl/mfib_bank_issue.sv",
  "rtl/mfib_bank_queue.sv",
  "eco/mfib_bank/rtl/mfib_bank_result.sv",
  "rtl/mfib_bank_table.sv",
  "rtl/mfib_bank_update.sv",
  "rtl/mfib_bank_way.sv",
  "rtl/mfib_bist.sv",
  "rtl/mfib_bist_march.sv",
  "rtl/mfib_icg.sv",
  "rtl/mfib_rf_64x64.sv",
  "rtl/mfib_sram_256x128.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.84,
   "target_ns": 0.84
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "mfib_tb",
  "files": [
   "rtl/mfib_seq_pkg.sv",
   "rtl/mfib.sv",
   "rtl/mfib_apb.sv",
   "rtl/mfib_config.sv",
   "rtl/mfib_egress.sv",
   "rtl/mfib_filters.sv",
   "rtl/mfib_hash.sv",
   "rtl/mfib_ingress.sv",
   "rtl/mfib_link.sv",
   "rtl/mfib_relay.sv",
   "rtl/mfib_reset_sync.sv",
   "rtl/mfib_seq_alloc_queue.sv",
   "rtl/mfib_seq_decide.sv",
   "rtl/mfib_seq_pick.sv",
   "rtl/mfib_seq_slot.sv",
   "rtl/mfib_sequencer.sv",
   "rtl/mfib_sram_256x64.sv",
   "rtl/mfib_sync.sv",
   "tb/mfib_model_pkg.sv",
   "tb/mfib_tb_if.sv",
   "tb/mfib_tb_pkg.sv",
   "tb/mfib_tb_receiver.sv",
   "tb/mfib_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [],
  "seconds": 30,
  "plusargs": [
   "+test=workload",
   "+test=workload_fixed",
   "+test=latency",
   "+test=quarter+idle",
   "+test=resets",
   "+test=apb",
   "+test=bist +memory_faults",
   "+test=limits",
   "+test=credits+window",
   "+test=banks",
   "+test=ordering+aging_queue",
   "+test=random"
  ],
  "instance": "dut.u_bank0",
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "tb/mfib_model_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/mfib_bank.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}