include = ["signoff/rake.limits.toml", "signoff/rake.$variant.toml", "signoff/rake.supply-$supply.toml", "signoff/rake.views.toml"]
design = "$design"

[vars]
variant = "base"
supply = "pins"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/rake_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rake_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the registers and are stitched into chains after placement; scan_out is tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "an outside pin, asserted asynchronously and released through the reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the tester holds rst_n inactive, and test_mode takes the reset synchroniser out of the path"

[[crossing]]
scheme = "synchroniser"
from = ["*settings_req_n", "*settings_ack_n", "*status_req_n", "*status_ack_n"]
reason = "request and acknowledge of the settings and status handshakes, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["*settings_snapshot*", "*commands_snapshot*", "*status_snapshot*"]
reason = "held words without reset: the sending domain loads them as it raises the request and holds them until the acknowledge returns, across its own reset too, and the receiving domain copies them through a clock gate enabled from its request synchroniser"

[[allow]]
what = "unread_input"
names = ["ahb_addr[0]", "ahb_addr[1]"]
reason = "registers sit at word addresses and only word transfers are accepted, so the byte address bits carry nothing"

[[allow]]
what = "unread_input"
names = ["ahb_trans[0]"]
reason = "the slave has no burst behaviour: a transfer is valid when HTRANS[1] is set, and SEQ and NONSEQ are served alike"

[[allow]]
what = "unread_input"
names = ["ahb_wdata[26]", "ahb_wdata[27]", "ahb_wdata[28]", "ahb_wdata[29]", "ahb_wdata[30]", "ahb_wdata[31]"]
reason = "no writable register has a field above bit 25"

[[allow]]
what = "constant_output"
names = ["ahb_rdata[29]", "ahb_rdata[31]"]
reason = "no register defines read bits 29 and 31, which read as zero"
