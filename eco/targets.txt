# the registers that release 1.1 adds or whose function it changes
u_top_regs.peak_blocks*
u_top_regs.u_peak_gate.*
u_reg_bridge.response_data[0]_reg
u_reg_bridge.response_data[1]_reg
u_reg_bridge.response_data[2]_reg
u_reg_bridge.response_data[3]_reg
u_reg_bridge.response_data[4]_reg
u_reg_bridge.response_status*
