include = "signoff/sorella_llr.limits.toml"
design = "design.json"
# The timing audit asks the timer about each of the 3,800 ports in turn, which takes about an hour a
# mode and corner at this size.
patience = 3

[files]
synth = "build/synth/sorella_llr.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "every transfer is a single word, so SEQ and NONSEQ are served alike, and no writable register is wider than 16 bits"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_link_n", "rst_ahb_n"]
to = ["u_reset_sync_link.first_q", "u_reset_sync_ahb.first_q"]
modes = ["func"]
reason = "each reset pin enters a two-flop synchronizer on its own clock, for assertion and release"

[[crossing]]
scheme = "other"
from = ["rst_link_n"]
to = ["ports_off_q"]
modes = ["func"]
reason = "the reset synchronizer's test bypass; synthesis merged the bypass mux into the gate in front of ports_off_q, where case analysis on test_mode does not cut the timer's arc from the pin, though with test_mode at 0 that gate passes only the synchronizer's output"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_crossing.ahb_request", "u_reg_crossing.link_acknowledge", "u_reg_crossing.ahb_clear", "u_reg_crossing.ahb_hold", "u_reg_crossing.link_clear", "u_reg_crossing.link_hold"]
reason = "request and acknowledge of the register crossing, and each half's clear and hold state, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reg_crossing.link_resetting"]
reason = "the link domain's reset state enters a two-flop synchronizer on clk_ahb, where the AHB port refuses accesses while it is set"

[[crossing]]
scheme = "qualified"
from = ["u_reg_crossing.ahb_write", "u_reg_crossing.ahb_wdata", "u_reg_crossing.ahb_address"]
to = ["u_reg_crossing.cmd_write_q", "u_reg_crossing.cmd_wdata_q", "u_reg_crossing.cmd_address_q"]
reason = "the AHB command is held until the acknowledge returns, and clk_link loads it only when the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_reg_crossing.link_rdata", "u_reg_crossing.link_error"]
to = ["u_reg_crossing.ahb_rdata", "u_reg_crossing.ahb_error"]
reason = "the response is held until the request falls, and clk_ahb loads it only when the synchronized acknowledge rises"
