# Stepping B of tru_bank: the ECO of eco/eco.tcl on A's routed database.
include = ["signoff/tru_bank_b.limits.toml", "build/tru_bank/results/asap7/tru_bank/b/power.toml"]
design = "designs/tru_bank.json"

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
sdc = ["build/tru_bank/results/asap7/tru_bank/b/tru_bank_b.sdc"]

[[mode]]
name = "shift"
sdc = ["build/tru_bank/results/asap7/tru_bank/b/tru_bank_b.sdc"]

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
synth = "build/tru_bank/results/asap7/tru_bank/base/1_2_yosys.v"
odb = "build/tru_bank/results/asap7/tru_bank/b/6_final.odb"
gds = "build/tru_bank/results/asap7/tru_bank/b/6_final.gds"

# The ECO may add, resize and re-Vt cells and shift their neighbours, so
# placement and the base layers are not frozen, and neither is the netlist,
# which gains buffers. It keeps the ports and their pins, the outline, the
# logic with every register's name, and the clock tree.
[frozen]
start = "build/tru_bank/results/asap7/tru_bank/base/6_final.odb"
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
