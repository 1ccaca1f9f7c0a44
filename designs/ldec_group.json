{
  "top": "ldec_group",
  "files": [
    "rtl/ldec_clock_gate.sv",
    "rtl/ldec_sync.sv",
    "rtl/ldec_reset_sync.sv",
    "rtl/ldec_sram_512x32.sv",
    "rtl/ldec_crc32.sv",
    "rtl/ldec_aligner.sv",
    "rtl/ldec_decoder.sv",
    "rtl/ldec_framer.sv",
    "rtl/ldec_byte_fifo.sv",
    "rtl/ldec_link.sv",
    "rtl/ldec_page_manager.sv",
    "rtl/ldec_commit_queue.sv",
    "rtl/ldec_stitch_channel.sv",
    "rtl/ldec_write_arbiter.sv",
    "rtl/ldec_stitch.sv",
    "rtl/ldec_page_buffer.sv",
    "rtl/ldec_egress.sv",
    "rtl/ldec_ring_node.sv",
    "rtl/ldec_reg_bridge.sv",
    "rtl/ldec_group_regs.sv",
    "rtl/ldec_group.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "ring_clk",
      "period_ns": 25.0,
      "target_ns": 25.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ldec_top_tb",
    "files": [
      "rtl/ldec_slice.sv",
      "rtl/ldec_gatherer.sv",
      "rtl/ldec_block_packer.sv",
      "rtl/ldec_block_buffer.sv",
      "rtl/ldec_host_output.sv",
      "rtl/ldec_busy_control.sv",
      "rtl/ldec_top_regs.sv",
      "rtl/ldec_top.sv",
      "tb/ldec_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=rate_1g",
      "+test=short_chunks",
      "+test=errors",
      "+test=overflow",
      "+test=stalls_busy",
      "+test=timeouts",
      "+test=long_chunks",
      "+test=ring",
      "+test=resets +verilator+rand+reset+2",
      "+test=reset_ring_access",
      "+test=reset_core_access"
    ],
    "instance": "dut.u_group0"
  },
  "spec": "doc/interface.rst",
  "model": "model/ldec_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ldec_group/setup.tcl",
    "sdc": [
      "constraints/ldec_group.sdc"
    ]
  },
  "goal": {
    "figure": "bench_link_mbytes_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
