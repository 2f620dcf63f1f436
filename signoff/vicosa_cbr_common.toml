# Vicosa-CBR sign-off: macros, scan, structure and crossings, shared by
# release 1.0, its ECO releases, the compact derivative and its speed grades.
# Each configuration names its own modes, since a grade reads its clock
# period ahead of the mode's constraints.

# macros, each with its own model
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# scan, added in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched in the layout flow; scan_en is held at 0 in functional mode"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to the next"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]", "ch0_sfc[10]", "ch0_sfc[11]", "ch0_sfc[12]", "ch0_sfc[13]", "ch0_sfc[14]", "ch0_sfc[15]", "ch1_sfc[10]", "ch1_sfc[11]", "ch1_sfc[12]", "ch1_sfc[13]", "ch1_sfc[14]", "ch1_sfc[15]"]
reason = "only word accesses are served, so the two low address bits and the IDLE/BUSY bit of HTRANS carry nothing; no register is wider than 20 bits; the aligner keeps at most the low 10 bits of a superframe count"

# hresetn, the AHB-Lite reset, released by the fabric on an hclk edge and
# timed as an AHB input
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 2.0]

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.access_req", "u_ahb.copy_req", "u_csr.access_ack", "u_csr.copy_ack"]
reason = "request and acknowledge of the two four-phase handshakes between hclk and clk_root"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.u_reset_d2.stage", "u_clock_reset.u_reset_d4.stage", "u_clock_reset.u_reset_root.stage"]
modes = ["func"]
reason = "datapath reset, asserted asynchronously and released through a synchronizer in each of its three domains"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_clock_reset.u_sync_datapath.meta"]
modes = ["func"]
reason = "the datapath reset state, synchronized into hclk for STATUS bit 0 and the ERROR responses"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.copy_ch_enable", "u_ahb.copy_port_base", "u_ahb.copy_loss_timeout", "u_ahb.copy_align_timeout", "u_ahb.copy_lead_free", "u_ahb.copy_payload_timeout", "u_ahb.copy_max_sdu", "u_ahb.access_cmd", "u_ahb.access_index", "u_ahb.access_all", "u_ahb.access_port", "u_csr.access_rdata"]
to = ["u_csr.*", "u_ahb.*"]
reason = "transfer registers held still from the request until the acknowledge returns; the far side loads them only on its synchronized request or acknowledge"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out shows the last flop of each chain, which runs on its functional data while scan_en is 0; the tester reads scan_out only in shift"
