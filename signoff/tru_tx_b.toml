# Stepping B of tru_tx: the ECO of eco/eco.tcl on A's routed database.
include = ["signoff/tru_tx_b.limits.toml", "build/tru_tx/results/asap7/tru_tx/b/power.toml"]
design = "designs/tru_tx.json"

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

# B's SDC is A's with eco/stepping_b.sdc read after it, as make writes it.
[[mode]]
name = "func"
sdc = ["build/tru_tx/results/asap7/tru_tx/b/tru_tx_b.sdc"]

[[mode]]
name = "shift"
sdc = ["build/tru_tx/results/asap7/tru_tx/b/tru_tx_b.sdc"]

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "lp_*"
modes = ["func"]
output_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "pl_trdy"
modes = ["func"]
input_ns = [0.0, 0.410]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# The RTL is A's, so the synthesized netlist is A's too.
[files]
synth = "build/tru_tx/results/asap7/tru_tx/base/1_2_yosys.v"
odb = "build/tru_tx/results/asap7/tru_tx/b/6_final.odb"
gds = "build/tru_tx/results/asap7/tru_tx/b/6_final.gds"

# The ECO may add, resize and re-Vt cells and shift their neighbours, so
# placement and the base layers are not frozen, and neither is the netlist,
# which gains buffers. It keeps the ports and their pins, the outline, the
# logic with every register's name, and the clock tree.
[frozen]
start = "build/tru_tx/results/asap7/tru_tx/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched into four chains after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer for test mode to bypass; the port keeps the partitions' test interface alike"

[[allow]]
what = "constant_output"
names = [
  "lp_data[44]", "lp_data[45]", "lp_data[46]", "lp_data[47]", "lp_data[48]", "lp_data[49]", "lp_data[50]", "lp_data[51]",
  "lp_data[52]", "lp_data[53]", "lp_data[54]", "lp_data[55]", "lp_data[56]", "lp_data[57]", "lp_data[58]", "lp_data[59]",
  "lp_data[60]", "lp_data[108]", "lp_data[109]", "lp_data[110]", "lp_data[111]", "lp_data[112]", "lp_data[113]", "lp_data[114]",
  "lp_data[115]", "lp_data[116]", "lp_data[117]", "lp_data[118]", "lp_data[119]", "lp_data[120]", "lp_data[121]", "lp_data[122]",
  "lp_data[123]", "lp_data[124]", "lp_data[172]", "lp_data[173]", "lp_data[174]", "lp_data[175]", "lp_data[176]", "lp_data[177]",
  "lp_data[178]", "lp_data[179]", "lp_data[180]", "lp_data[181]", "lp_data[182]", "lp_data[183]", "lp_data[184]", "lp_data[185]",
  "lp_data[186]", "lp_data[187]", "lp_data[188]", "lp_data[234]", "lp_data[235]", "lp_data[236]", "lp_data[237]", "lp_data[238]",
  "lp_data[239]", "lp_data[240]", "lp_data[241]", "lp_data[242]", "lp_data[243]", "lp_data[244]", "lp_data[245]", "lp_data[246]",
  "lp_data[247]", "lp_data[248]", "lp_data[249]", "lp_data[250]", "lp_data[251]", "lp_data[252]", "lp_data[255]", "notice_class[1]",
]
reason = "field bits [60:44] are zero in every slot kind; slot 3 only ever carries a read, so its bits [63] and [43:42] are zero as well; notices are sent for reads alone, whose class codes are 0 and 1"
