# Vicosa-CBR sign-off: what releases 1.0 to 3.0 share and release 3.1 does not

# Up to release 3.0 hresetn clears the stages of its clk_root synchronizer
# and is released through them. The configuration registers take the
# synchronizer's output as a synchronous reset, so the assertion can reach
# them anywhere in a clk_root cycle; release 3.1 synchronizes both edges.
[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_clock_reset.u_reset_cfg.stage"]
modes = ["func"]
reason = "AHB reset into clk_root for the configuration copy: asserted asynchronously and released through its own synchronizer"

# Up to release 3.0 the aligner keeps only the low 6 bits of a superframe
# count; release 3.1 keeps 10.
[[allow]]
what = "unread_input"
names = ["ch0_sfc[6]", "ch0_sfc[7]", "ch0_sfc[8]", "ch0_sfc[9]", "ch1_sfc[6]", "ch1_sfc[7]", "ch1_sfc[8]", "ch1_sfc[9]"]
reason = "the aligner compares superframes by their low 6 bits"
