include = "signoff/tru_top.limits.toml"
design = "design.json"

# clk_cfg is clk_core divided by two outside the block, rising edges aligned,
# and the SDC times the two as one synchronous pair.
related_clocks = [["clk_core", "clk_cfg"]]

# A top of 25,000 cells over five partitions takes longer than the checks expect.
patience = 2

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/tru_top/tru_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/tru_top/tru_top.sdc"]

# The partitions' views and GDS are the copies that the top was built with
# (make views-tru_top), and their own sign-off runs are read from where the
# partition flow writes them.
[[macro]]
name = "tru_tx"
lef = "build/tru_top/views/tru_tx/tru_tx.lef"
lib = { slow = "build/tru_top/views/tru_tx/tru_tx_slow.lib", typical = "build/tru_top/views/tru_tx/tru_tx_typical.lib", fast = "build/tru_top/views/tru_tx/tru_tx_fast.lib" }
gds = "build/tru_top/views/tru_tx/tru_tx.gds"
report = "build/signoff/tru_tx/report.json"

[[macro]]
name = "tru_bank"
lef = "build/tru_top/views/tru_bank/tru_bank.lef"
lib = { slow = "build/tru_top/views/tru_bank/tru_bank_slow.lib", typical = "build/tru_top/views/tru_bank/tru_bank_typical.lib", fast = "build/tru_top/views/tru_bank/tru_bank_fast.lib" }
gds = "build/tru_top/views/tru_bank/tru_bank.gds"
report = "build/signoff/tru_bank/report.json"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# PORTS THAT CARRY NO INFORMATION
# Each list is what the sign-off structure check found on the routed top;
# the reasons are the interface specification's (Fabric outbound, Link state,
# Configuration).
[[allow]]
what = "constant_output"
names = [
  "fab_out_hdr[34]", "fab_out_hdr[35]", "fab_out_hdr[44]", "fab_out_hdr[45]", "fab_out_hdr[46]", "fab_out_hdr[47]",
  "fab_out_hdr[48]", "fab_out_hdr[49]", "fab_out_hdr[50]", "fab_out_hdr[51]", "fab_out_hdr[52]", "fab_out_hdr[53]",
  "fab_out_hdr[54]", "fab_out_hdr[55]", "fab_out_hdr[56]", "fab_out_hdr[57]", "fab_out_hdr[58]", "fab_out_hdr[59]",
  "fab_out_hdr[60]", "fab_out_hdr[61]",
  "lp_state_req[1]", "lp_state_req[2]", "lp_state_req[3]",
  "axi_bresp[0]", "axi_rresp[0]",
]
reason = "a forwarded snoop header has bits [61:44] and [35:34] zero; lp_state_req is 0 (reset) or 1 (active); responses are OKAY (0) or SLVERR (2) only"

[[allow]]
what = "unread_input"
names = [
  "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]",
  "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]",
  "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]",
  "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]",
  "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]",
  "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]",
]
reason = "address bits [1:0] are ignored, and every writable register field lies in byte 0, so the upper write data bytes and their strobes have nothing to write"

[files]
synth = "build/tru_top/results/asap7/tru_top/base/1_2_yosys.v"
odb = "build/tru_top/results/asap7/tru_top/base/6_final.odb"
gds = "build/tru_top/results/asap7/tru_top/base/6_final.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and the top's four chains are stitched after global placement"

# RESETS
# Each reset port is deasserted through its two-flop synchronizer. In shift
# mode test_mode takes the resets around the synchronizers, and they are timed
# as ports.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each deasserted through its two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers in scan modes, and the resets are timed as ports"

# tru_tx's constant outputs (the [[allow]] list of its own configuration) have
# no timing arc in its Liberty views, so the top reads them as asynchronous.
[[crossing]]
scheme = "static"
from = ["u_tx.lp_data", "u_tx.notice_class[1]"]
to = ["lp_data", "u_notice_route.bank_notice_class", "u_notice_route.order_push"]
reason = "tru_tx ties these outputs: the zero field bits of the link slots and the upper bit of a notice's class, which only reads send"

# SUPPLY FEEDS
# The chip grid feeds the top through bumps on a 50 um lattice for each rail,
# VSS offset from VDD by 25 um in both directions. A bump's pad covers the M7
# straps of its rail within 8 um of its centre, and each such strap is fed at
# the bump's height. The list is generated by flow/tru_top/power_sources.py
# from the top's floorplan database.
[power.sources]
VDD = [
  ["M7", 20.592, 35], ["M7", 25.992, 35], ["M7", 31.392, 35], ["M7", 69.192, 35], ["M7", 74.592, 35], ["M7", 79.992, 35],
  ["M7", 117.792, 35], ["M7", 123.192, 35], ["M7", 128.592, 35], ["M7", 171.792, 35], ["M7", 177.192, 35], ["M7", 182.592, 35],
  ["M7", 220.392, 35], ["M7", 225.792, 35], ["M7", 231.192, 35], ["M7", 268.992, 35], ["M7", 274.392, 35], ["M7", 279.792, 35],
  ["M7", 317.592, 35], ["M7", 322.992, 35], ["M7", 328.392, 35], ["M7", 371.592, 35], ["M7", 376.992, 35], ["M7", 382.392, 35],
  ["M7", 420.192, 35], ["M7", 425.592, 35], ["M7", 430.992, 35], ["M7", 468.792, 35], ["M7", 474.192, 35], ["M7", 479.592, 35],
  ["M7", 517.392, 35], ["M7", 522.792, 35], ["M7", 528.192, 35], ["M7", 571.392, 35], ["M7", 576.792, 35], ["M7", 582.192, 35],
  ["M7", 619.992, 35], ["M7", 625.392, 35], ["M7", 630.792, 35], ["M7", 20.592, 85], ["M7", 25.992, 85], ["M7", 31.392, 85],
  ["M7", 69.192, 85], ["M7", 74.592, 85], ["M7", 79.992, 85], ["M7", 117.792, 85], ["M7", 123.192, 85], ["M7", 128.592, 85],
  ["M7", 171.792, 85], ["M7", 177.192, 85], ["M7", 182.592, 85], ["M7", 220.392, 85], ["M7", 225.792, 85], ["M7", 231.192, 85],
  ["M7", 268.992, 85], ["M7", 274.392, 85], ["M7", 279.792, 85], ["M7", 317.592, 85], ["M7", 322.992, 85], ["M7", 328.392, 85],
  ["M7", 371.592, 85], ["M7", 376.992, 85], ["M7", 382.392, 85], ["M7", 420.192, 85], ["M7", 425.592, 85], ["M7", 430.992, 85],
  ["M7", 468.792, 85], ["M7", 474.192, 85], ["M7", 479.592, 85], ["M7", 517.392, 85], ["M7", 522.792, 85], ["M7", 528.192, 85],
  ["M7", 571.392, 85], ["M7", 576.792, 85], ["M7", 582.192, 85], ["M7", 619.992, 85], ["M7", 625.392, 85], ["M7", 630.792, 85],
]
VSS = [
  ["M7", 46.28, 10], ["M7", 51.68, 10], ["M7", 57.08, 10], ["M7", 94.88, 10], ["M7", 100.28, 10], ["M7", 105.68, 10],
  ["M7", 143.48, 10], ["M7", 148.88, 10], ["M7", 154.28, 10], ["M7", 192.08, 10], ["M7", 197.48, 10], ["M7", 202.88, 10],
  ["M7", 246.08, 10], ["M7", 251.48, 10], ["M7", 256.88, 10], ["M7", 294.68, 10], ["M7", 300.08, 10], ["M7", 305.48, 10],
  ["M7", 343.28, 10], ["M7", 348.68, 10], ["M7", 354.08, 10], ["M7", 397.28, 10], ["M7", 402.68, 10], ["M7", 445.88, 10],
  ["M7", 451.28, 10], ["M7", 456.68, 10], ["M7", 494.48, 10], ["M7", 499.88, 10], ["M7", 505.28, 10], ["M7", 543.08, 10],
  ["M7", 548.48, 10], ["M7", 553.88, 10], ["M7", 597.08, 10], ["M7", 602.48, 10], ["M7", 607.88, 10], ["M7", 46.28, 60],
  ["M7", 51.68, 60], ["M7", 57.08, 60], ["M7", 94.88, 60], ["M7", 100.28, 60], ["M7", 105.68, 60], ["M7", 143.48, 60],
  ["M7", 148.88, 60], ["M7", 154.28, 60], ["M7", 192.08, 60], ["M7", 197.48, 60], ["M7", 202.88, 60], ["M7", 246.08, 60],
  ["M7", 251.48, 60], ["M7", 256.88, 60], ["M7", 294.68, 60], ["M7", 300.08, 60], ["M7", 305.48, 60], ["M7", 343.28, 60],
  ["M7", 348.68, 60], ["M7", 354.08, 60], ["M7", 397.28, 60], ["M7", 402.68, 60], ["M7", 445.88, 60], ["M7", 451.28, 60],
  ["M7", 456.68, 60], ["M7", 494.48, 60], ["M7", 499.88, 60], ["M7", 505.28, 60], ["M7", 543.08, 60], ["M7", 548.48, 60],
  ["M7", 553.88, 60], ["M7", 597.08, 60], ["M7", 602.48, 60], ["M7", 607.88, 60], ["M7", 46.28, 110], ["M7", 51.68, 110],
  ["M7", 57.08, 110], ["M7", 94.88, 110], ["M7", 100.28, 110], ["M7", 105.68, 110], ["M7", 143.48, 110], ["M7", 148.88, 110],
  ["M7", 154.28, 110], ["M7", 192.08, 110], ["M7", 197.48, 110], ["M7", 202.88, 110], ["M7", 246.08, 110], ["M7", 251.48, 110],
  ["M7", 256.88, 110], ["M7", 294.68, 110], ["M7", 300.08, 110], ["M7", 305.48, 110], ["M7", 343.28, 110], ["M7", 348.68, 110],
  ["M7", 354.08, 110], ["M7", 397.28, 110], ["M7", 402.68, 110], ["M7", 445.88, 110], ["M7", 451.28, 110], ["M7", 456.68, 110],
  ["M7", 494.48, 110], ["M7", 499.88, 110], ["M7", 505.28, 110], ["M7", 543.08, 110], ["M7", 548.48, 110], ["M7", 553.88, 110],
  ["M7", 597.08, 110], ["M7", 602.48, 110], ["M7", 607.88, 110],
]
