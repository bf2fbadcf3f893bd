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

# POWER
# Bumps of 16 um on a 21.6 x 43.2 um lattice, VDD and VSS alternating, each feeding its M9 strap at
# three points under the bump. The M9 straps run north-south, VDD at x = 11.36 + 21.6k um and VSS at
# x = 8.16 + 21.6k um.
[power]
sources.VDD = [["M9", 11.36, 7.00], ["M9", 11.36, 13.00], ["M9", 11.36, 19.00], ["M9", 54.56, 7.00], ["M9", 54.56, 13.00], ["M9", 54.56, 19.00], ["M9", 97.76, 7.00], ["M9", 97.76, 13.00], ["M9", 97.76, 19.00], ["M9", 140.96, 7.00], ["M9", 140.96, 13.00], ["M9", 140.96, 19.00], ["M9", 32.96, 50.20], ["M9", 32.96, 56.20], ["M9", 32.96, 62.20], ["M9", 76.16, 50.20], ["M9", 76.16, 56.20], ["M9", 76.16, 62.20], ["M9", 119.36, 50.20], ["M9", 119.36, 56.20], ["M9", 119.36, 62.20], ["M9", 162.56, 50.20], ["M9", 162.56, 56.20], ["M9", 162.56, 62.20], ["M9", 11.36, 93.40], ["M9", 11.36, 99.40], ["M9", 11.36, 105.40], ["M9", 54.56, 93.40], ["M9", 54.56, 99.40], ["M9", 54.56, 105.40], ["M9", 97.76, 93.40], ["M9", 97.76, 99.40], ["M9", 97.76, 105.40], ["M9", 140.96, 93.40], ["M9", 140.96, 99.40], ["M9", 140.96, 105.40], ["M9", 32.96, 136.60], ["M9", 32.96, 142.60], ["M9", 32.96, 148.60], ["M9", 76.16, 136.60], ["M9", 76.16, 142.60], ["M9", 76.16, 148.60], ["M9", 119.36, 136.60], ["M9", 119.36, 142.60], ["M9", 119.36, 148.60], ["M9", 162.56, 136.60], ["M9", 162.56, 142.60], ["M9", 162.56, 148.60], ["M9", 11.36, 179.80], ["M9", 11.36, 185.80], ["M9", 11.36, 191.80], ["M9", 54.56, 179.80], ["M9", 54.56, 185.80], ["M9", 54.56, 191.80], ["M9", 97.76, 179.80], ["M9", 97.76, 185.80], ["M9", 97.76, 191.80], ["M9", 140.96, 179.80], ["M9", 140.96, 185.80], ["M9", 140.96, 191.80]]
sources.VSS = [["M9", 29.76, 7.00], ["M9", 29.76, 13.00], ["M9", 29.76, 19.00], ["M9", 72.96, 7.00], ["M9", 72.96, 13.00], ["M9", 72.96, 19.00], ["M9", 116.16, 7.00], ["M9", 116.16, 13.00], ["M9", 116.16, 19.00], ["M9", 159.36, 7.00], ["M9", 159.36, 13.00], ["M9", 159.36, 19.00], ["M9", 8.16, 50.20], ["M9", 8.16, 56.20], ["M9", 8.16, 62.20], ["M9", 51.36, 50.20], ["M9", 51.36, 56.20], ["M9", 51.36, 62.20], ["M9", 94.56, 50.20], ["M9", 94.56, 56.20], ["M9", 94.56, 62.20], ["M9", 137.76, 50.20], ["M9", 137.76, 56.20], ["M9", 137.76, 62.20], ["M9", 29.76, 93.40], ["M9", 29.76, 99.40], ["M9", 29.76, 105.40], ["M9", 72.96, 93.40], ["M9", 72.96, 99.40], ["M9", 72.96, 105.40], ["M9", 116.16, 93.40], ["M9", 116.16, 99.40], ["M9", 116.16, 105.40], ["M9", 159.36, 93.40], ["M9", 159.36, 99.40], ["M9", 159.36, 105.40], ["M9", 8.16, 136.60], ["M9", 8.16, 142.60], ["M9", 8.16, 148.60], ["M9", 51.36, 136.60], ["M9", 51.36, 142.60], ["M9", 51.36, 148.60], ["M9", 94.56, 136.60], ["M9", 94.56, 142.60], ["M9", 94.56, 148.60], ["M9", 137.76, 136.60], ["M9", 137.76, 142.60], ["M9", 137.76, 148.60], ["M9", 29.76, 179.80], ["M9", 29.76, 185.80], ["M9", 29.76, 191.80], ["M9", 72.96, 179.80], ["M9", 72.96, 185.80], ["M9", 72.96, 191.80], ["M9", 116.16, 179.80], ["M9", 116.16, 185.80], ["M9", 116.16, 191.80], ["M9", 159.36, 179.80], ["M9", 159.36, 185.80], ["M9", 159.36, 191.80]]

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
