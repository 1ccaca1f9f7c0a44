# The tester holds both resets inactive while it shifts the chains, so in scan shift the raw reset that
# test_mode hands to every flip-flop is a constant and times no recovery path.
set_case_analysis 1 [get_ports {rst_n ring_rst_n}]
