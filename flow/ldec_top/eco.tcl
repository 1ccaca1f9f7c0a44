# repair margins on the routed parasitics
set eco_slew_margin 20
set eco_cap_margin 20
set eco_setup_margin 0.1
set eco_hold_margin 0.05

# Five mask pins of one block-buffer sram share the core reset net with register resets far away, and
# the repair left them at 1.08 ns against 0.6 ns at the slow corner, since its own estimate of the net
# met the limit. They get a buffer of their own beside the sram, as does a mask pin of another sram.
set eco_edits {
  {buffer_pins sg13g2_buf_4 {u_block_buffer.g_bank[5].u_sram.u_macro/A_BM[13] u_block_buffer.g_bank[5].u_sram.u_macro/A_BM[12]
    u_block_buffer.g_bank[5].u_sram.u_macro/A_BM[11] u_block_buffer.g_bank[5].u_sram.u_macro/A_BM[10]
    u_block_buffer.g_bank[5].u_sram.u_macro/A_BM[0]}}
  {buffer_pins sg13g2_buf_4 {u_block_buffer.g_bank[1].u_sram.u_macro/A_BM[2]}}
}
