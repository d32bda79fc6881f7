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
  ["M7", 18.152, 35], ["M7", 21.752, 35], ["M7", 25.352, 35], ["M7", 28.952, 35], ["M7", 32.552, 35], ["M7", 68.552, 35],
  ["M7", 72.152, 35], ["M7", 75.752, 35], ["M7", 79.352, 35], ["M7", 82.952, 35], ["M7", 118.952, 35], ["M7", 122.552, 35],
  ["M7", 126.152, 35], ["M7", 129.752, 35], ["M7", 169.352, 35], ["M7", 172.952, 35], ["M7", 176.552, 35], ["M7", 180.152, 35],
  ["M7", 219.752, 35], ["M7", 223.352, 35], ["M7", 226.952, 35], ["M7", 230.552, 35], ["M7", 270.152, 35], ["M7", 273.752, 35],
  ["M7", 277.352, 35], ["M7", 280.952, 35], ["M7", 320.552, 35], ["M7", 324.152, 35], ["M7", 327.752, 35], ["M7", 331.352, 35],
  ["M7", 367.352, 35], ["M7", 370.952, 35], ["M7", 374.552, 35], ["M7", 378.152, 35], ["M7", 381.752, 35], ["M7", 417.752, 35],
  ["M7", 421.352, 35], ["M7", 424.952, 35], ["M7", 428.552, 35], ["M7", 432.152, 35], ["M7", 468.152, 35], ["M7", 471.752, 35],
  ["M7", 475.352, 35], ["M7", 478.952, 35], ["M7", 482.552, 35], ["M7", 518.552, 35], ["M7", 522.152, 35], ["M7", 525.752, 35],
  ["M7", 529.352, 35], ["M7", 532.952, 35], ["M7", 568.952, 35], ["M7", 572.552, 35], ["M7", 576.152, 35], ["M7", 579.752, 35],
  ["M7", 619.352, 35], ["M7", 622.952, 35], ["M7", 626.552, 35], ["M7", 630.152, 35], ["M7", 18.152, 85], ["M7", 21.752, 85],
  ["M7", 25.352, 85], ["M7", 28.952, 85], ["M7", 32.552, 85], ["M7", 68.552, 85], ["M7", 72.152, 85], ["M7", 75.752, 85],
  ["M7", 79.352, 85], ["M7", 82.952, 85], ["M7", 118.952, 85], ["M7", 122.552, 85], ["M7", 126.152, 85], ["M7", 129.752, 85],
  ["M7", 169.352, 85], ["M7", 172.952, 85], ["M7", 176.552, 85], ["M7", 180.152, 85], ["M7", 219.752, 85], ["M7", 223.352, 85],
  ["M7", 226.952, 85], ["M7", 230.552, 85], ["M7", 270.152, 85], ["M7", 273.752, 85], ["M7", 277.352, 85], ["M7", 280.952, 85],
  ["M7", 320.552, 85], ["M7", 324.152, 85], ["M7", 327.752, 85], ["M7", 331.352, 85], ["M7", 367.352, 85], ["M7", 370.952, 85],
  ["M7", 374.552, 85], ["M7", 378.152, 85], ["M7", 381.752, 85], ["M7", 417.752, 85], ["M7", 421.352, 85], ["M7", 424.952, 85],
  ["M7", 428.552, 85], ["M7", 432.152, 85], ["M7", 468.152, 85], ["M7", 471.752, 85], ["M7", 475.352, 85], ["M7", 478.952, 85],
  ["M7", 482.552, 85], ["M7", 518.552, 85], ["M7", 522.152, 85], ["M7", 525.752, 85], ["M7", 529.352, 85], ["M7", 532.952, 85],
  ["M7", 568.952, 85], ["M7", 572.552, 85], ["M7", 576.152, 85], ["M7", 579.752, 85], ["M7", 619.352, 85], ["M7", 622.952, 85],
  ["M7", 626.552, 85], ["M7", 630.152, 85],
]
VSS = [
  ["M7", 42.68, 10], ["M7", 46.28, 10], ["M7", 49.88, 10], ["M7", 53.48, 10], ["M7", 57.08, 10], ["M7", 93.08, 10],
  ["M7", 96.68, 10], ["M7", 100.28, 10], ["M7", 103.88, 10], ["M7", 107.48, 10], ["M7", 143.48, 10], ["M7", 147.08, 10],
  ["M7", 150.68, 10], ["M7", 154.28, 10], ["M7", 157.88, 10], ["M7", 193.88, 10], ["M7", 197.48, 10], ["M7", 201.08, 10],
  ["M7", 204.68, 10], ["M7", 244.28, 10], ["M7", 247.88, 10], ["M7", 251.48, 10], ["M7", 255.08, 10], ["M7", 294.68, 10],
  ["M7", 298.28, 10], ["M7", 301.88, 10], ["M7", 305.48, 10], ["M7", 345.08, 10], ["M7", 348.68, 10], ["M7", 352.28, 10],
  ["M7", 355.88, 10], ["M7", 395.48, 10], ["M7", 399.08, 10], ["M7", 402.68, 10], ["M7", 406.28, 10], ["M7", 442.28, 10],
  ["M7", 445.88, 10], ["M7", 449.48, 10], ["M7", 453.08, 10], ["M7", 456.68, 10], ["M7", 492.68, 10], ["M7", 496.28, 10],
  ["M7", 499.88, 10], ["M7", 503.48, 10], ["M7", 507.08, 10], ["M7", 543.08, 10], ["M7", 546.68, 10], ["M7", 550.28, 10],
  ["M7", 553.88, 10], ["M7", 557.48, 10], ["M7", 593.48, 10], ["M7", 597.08, 10], ["M7", 600.68, 10], ["M7", 604.28, 10],
  ["M7", 607.88, 10], ["M7", 42.68, 60], ["M7", 46.28, 60], ["M7", 49.88, 60], ["M7", 53.48, 60], ["M7", 57.08, 60],
  ["M7", 93.08, 60], ["M7", 96.68, 60], ["M7", 100.28, 60], ["M7", 103.88, 60], ["M7", 107.48, 60], ["M7", 143.48, 60],
  ["M7", 147.08, 60], ["M7", 150.68, 60], ["M7", 154.28, 60], ["M7", 157.88, 60], ["M7", 193.88, 60], ["M7", 197.48, 60],
  ["M7", 201.08, 60], ["M7", 204.68, 60], ["M7", 244.28, 60], ["M7", 247.88, 60], ["M7", 251.48, 60], ["M7", 255.08, 60],
  ["M7", 294.68, 60], ["M7", 298.28, 60], ["M7", 301.88, 60], ["M7", 305.48, 60], ["M7", 345.08, 60], ["M7", 348.68, 60],
  ["M7", 352.28, 60], ["M7", 355.88, 60], ["M7", 395.48, 60], ["M7", 399.08, 60], ["M7", 402.68, 60], ["M7", 406.28, 60],
  ["M7", 442.28, 60], ["M7", 445.88, 60], ["M7", 449.48, 60], ["M7", 453.08, 60], ["M7", 456.68, 60], ["M7", 492.68, 60],
  ["M7", 496.28, 60], ["M7", 499.88, 60], ["M7", 503.48, 60], ["M7", 507.08, 60], ["M7", 543.08, 60], ["M7", 546.68, 60],
  ["M7", 550.28, 60], ["M7", 553.88, 60], ["M7", 557.48, 60], ["M7", 593.48, 60], ["M7", 597.08, 60], ["M7", 600.68, 60],
  ["M7", 604.28, 60], ["M7", 607.88, 60], ["M7", 42.68, 110], ["M7", 46.28, 110], ["M7", 49.88, 110], ["M7", 53.48, 110],
  ["M7", 57.08, 110], ["M7", 93.08, 110], ["M7", 96.68, 110], ["M7", 100.28, 110], ["M7", 103.88, 110], ["M7", 107.48, 110],
  ["M7", 143.48, 110], ["M7", 147.08, 110], ["M7", 150.68, 110], ["M7", 154.28, 110], ["M7", 157.88, 110], ["M7", 193.88, 110],
  ["M7", 197.48, 110], ["M7", 201.08, 110], ["M7", 204.68, 110], ["M7", 244.28, 110], ["M7", 247.88, 110], ["M7", 251.48, 110],
  ["M7", 255.08, 110], ["M7", 294.68, 110], ["M7", 298.28, 110], ["M7", 301.88, 110], ["M7", 305.48, 110], ["M7", 345.08, 110],
  ["M7", 348.68, 110], ["M7", 352.28, 110], ["M7", 355.88, 110], ["M7", 395.48, 110], ["M7", 399.08, 110], ["M7", 402.68, 110],
  ["M7", 406.28, 110], ["M7", 442.28, 110], ["M7", 445.88, 110], ["M7", 449.48, 110], ["M7", 453.08, 110], ["M7", 456.68, 110],
  ["M7", 492.68, 110], ["M7", 496.28, 110], ["M7", 499.88, 110], ["M7", 503.48, 110], ["M7", 507.08, 110], ["M7", 543.08, 110],
  ["M7", 546.68, 110], ["M7", 550.28, 110], ["M7", 553.88, 110], ["M7", 557.48, 110], ["M7", 593.48, 110], ["M7", 597.08, 110],
  ["M7", 600.68, 110], ["M7", 604.28, 110], ["M7", 607.88, 110],
]
