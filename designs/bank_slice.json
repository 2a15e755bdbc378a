{
  "top": "bank_slice",
  "files": [
    "rtl/clock_gate.v",
    "rtl/ram_sp_256x64.v",
    "rtl/bank_queue.v",
    "rtl/return_buffer.v",
    "rtl/bank_slice.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lab_tb",
    "files": [
      "rtl/sync_cell.v",
      "rtl/reset_sync.v",
      "rtl/domain_flush.v",
      "rtl/ram_2p_64x64.v",
      "rtl/ram_2p_128x64.v",
      "rtl/crc24_terms.v",
      "rtl/crc24_final.v",
      "rtl/cmd_queue.v",
      "rtl/forward_delay.v",
      "rtl/cmd_decoder.v",
      "rtl/hazard_table.v",
      "rtl/dispatch.v",
      "rtl/write_buffer.v",
      "rtl/ext_queue.v",
      "rtl/front_end.v",
      "rtl/spine_stage.v",
      "rtl/reorder_buffer.v",
      "rtl/resp_encoder.v",
      "rtl/rx_fifo.v",
      "rtl/tx_fifo.v",
      "rtl/mem_slice.v",
      "rtl/reg_port.v",
      "rtl/csr_block.v",
      "rtl/lab_top.v",
      "tb/lab_bench_pkg.sv",
      "tb/lab_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=table",
      "+test=slots",
      "+test=external",
      "+test=stall",
      "+test=crc",
      "+test=resets",
      "+test=regs"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/plan.rst",
  "model": "model/lab_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bank_slice.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
