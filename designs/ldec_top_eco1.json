{
  "top": "ldec_top",
  "files": [
    "build/eco1/tree/rtl/ldec_clock_gate.sv",
    "build/eco1/tree/rtl/ldec_sync.sv",
    "build/eco1/tree/rtl/ldec_reset_sync.sv",
    "build/eco1/tree/rtl/ldec_sram_512x32.sv",
    "build/eco1/tree/rtl/ldec_crc32.sv",
    "build/eco1/tree/rtl/ldec_aligner.sv",
    "build/eco1/tree/rtl/ldec_decoder.sv",
    "build/eco1/tree/rtl/ldec_framer.sv",
    "build/eco1/tree/rtl/ldec_byte_fifo.sv",
    "build/eco1/tree/rtl/ldec_link.sv",
    "build/eco1/tree/rtl/ldec_page_manager.sv",
    "build/eco1/tree/rtl/ldec_commit_queue.sv",
    "build/eco1/tree/rtl/ldec_stitch_channel.sv",
    "build/eco1/tree/rtl/ldec_write_arbiter.sv",
    "build/eco1/tree/rtl/ldec_stitch.sv",
    "build/eco1/tree/rtl/ldec_page_buffer.sv",
    "build/eco1/tree/rtl/ldec_egress.sv",
    "build/eco1/tree/rtl/ldec_ring_node.sv",
    "build/eco1/tree/rtl/ldec_reg_bridge.sv",
    "build/eco1/tree/rtl/ldec_group_regs.sv",
    "build/eco1/tree/rtl/ldec_group.sv",
    "build/eco1/tree/rtl/ldec_slice.sv",
    "build/eco1/tree/rtl/ldec_gatherer.sv",
    "build/eco1/tree/rtl/ldec_block_packer.sv",
    "build/eco1/tree/rtl/ldec_block_buffer.sv",
    "build/eco1/tree/rtl/ldec_host_output.sv",
    "build/eco1/tree/rtl/ldec_busy_control.sv",
    "build/eco1/tree/rtl/ldec_top_regs.sv",
    "build/eco1/tree/rtl/ldec_top.sv"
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
      "build/eco1/tree/tb/ldec_top_tb.sv"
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
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ldec_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "ldec_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ldec_top/setup.tcl",
    "sdc": [
      "constraints/ldec_top.sdc"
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
