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
