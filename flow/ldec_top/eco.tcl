# repair margins on the routed parasitics
set eco_slew_margin 20
set eco_cap_margin 20
set eco_setup_margin 0.1
set eco_hold_margin 0.05

# The repair judges a net's buffering by its own wire estimate, which met the limits on these nets while
# extraction did not. Five mask pins of g_bank[5] share a reset net with register-bridge flops, and six
# inputs of g_bank[1] a net with a gatherer register 1.5 mm away (up to 1.10 and 0.64 ns against 0.595 ns
# at the slow corner), so each group gets a buffer beside its sram. place12060 drives the ring hop into
# u_group0 over 2 mm, 628 fF against 600 fF.
set eco_edits {
  {buffer_pins sg13g2_buf_4 {u_block_buffer.g_bank[5].u_sram.u_macro/A_BM[13] u_block_buffer.g_bank[5].u_sram.u_macro/A_BM[12]
    u_block_buffer.g_bank[5].u_sram.u_macro/A_BM[11] u_block_buffer.g_bank[5].u_sram.u_macro/A_BM[10]
    u_block_buffer.g_bank[5].u_sram.u_macro/A_BM[0]}}
  {buffer_pins sg13g2_buf_4 {u_block_buffer.g_bank[1].u_sram.u_macro/A_BM[2] u_block_buffer.g_bank[1].u_sram.u_macro/A_BM[7]
    u_block_buffer.g_bank[1].u_sram.u_macro/A_BM[8] u_block_buffer.g_bank[1].u_sram.u_macro/A_BM[9]
    u_block_buffer.g_bank[1].u_sram.u_macro/A_DLY u_block_buffer.g_bank[1].u_sram.u_macro/B_DLY}}
  {replace_cell place12060 sg13g2_buf_4}
}
