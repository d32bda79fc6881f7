# Stepping B of tru_top: the ECO of eco/eco.tcl on A's routed database.
include = ["signoff/tru_top_b.limits.toml", "build/tru_top/results/asap7/tru_top/b/power.toml"]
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

# B's SDC is A's with eco/stepping_b.sdc read after it, as make writes it.
[[mode]]
name = "func"
sdc = ["build/tru_top/results/asap7/tru_top/b/tru_top_b.sdc"]

[[mode]]
name = "shift"
sdc = ["build/tru_top/results/asap7/tru_top/b/tru_top_b.sdc"]

# The partitions' B views and GDS are the copies that the top's ECO read
# (make eco-views-tru_top), and their B sign-off runs are read from where
# make signoff-LEVEL_b writes them.
[[macro]]
name = "tru_tx"
lef = "build/tru_top/views_b/tru_tx/tru_tx.lef"
lib = { slow = "build/tru_top/views_b/tru_tx/tru_tx_slow.lib", typical = "build/tru_top/views_b/tru_tx/tru_tx_typical.lib", fast = "build/tru_top/views_b/tru_tx/tru_tx_fast.lib" }
gds = "build/tru_top/views_b/tru_tx/tru_tx.gds"
report = "build/signoff/tru_tx_b/report.json"

[[macro]]
name = "tru_bank"
lef = "build/tru_top/views_b/tru_bank/tru_bank.lef"
lib = { slow = "build/tru_top/views_b/tru_bank/tru_bank_slow.lib", typical = "build/tru_top/views_b/tru_bank/tru_bank_typical.lib", fast = "build/tru_top/views_b/tru_bank/tru_bank_fast.lib" }
gds = "build/tru_top/views_b/tru_bank/tru_bank.gds"
report = "build/signoff/tru_bank_b/report.json"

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

# The RTL is A's, so the synthesized netlist is A's too.
[files]
synth = "build/tru_top/results/asap7/tru_top/base/1_2_yosys.v"
odb = "build/tru_top/results/asap7/tru_top/b/6_final.odb"
gds = "build/tru_top/results/asap7/tru_top/b/6_final.gds"

# The ECO may add, resize and re-Vt cells and shift their neighbours, so
# placement and the base layers are not frozen, and neither is the netlist,
# which gains buffers. It keeps the ports and their pins, the outline, the
# logic with every register's name, and the clock tree.
[frozen]
start = "build/tru_top/results/asap7/tru_top/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]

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
