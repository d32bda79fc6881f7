include = "signoff/tru_top.limits.toml"
design = "design.json"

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

[[macro]]
name = "tru_tx"
lef = "build/tru_tx/results/asap7/tru_tx/base/tru_tx.lef"
lib = { slow = "build/tru_tx/results/asap7/tru_tx/base/tru_tx_slow.lib", typical = "build/tru_tx/results/asap7/tru_tx/base/tru_tx_typical.lib", fast = "build/tru_tx/results/asap7/tru_tx/base/tru_tx_fast.lib" }

[[macro]]
name = "tru_bank"
lef = "build/tru_bank/results/asap7/tru_bank/base/tru_bank.lef"
lib = { slow = "build/tru_bank/results/asap7/tru_bank/base/tru_bank_slow.lib", typical = "build/tru_bank/results/asap7/tru_bank/base/tru_bank_typical.lib", fast = "build/tru_bank/results/asap7/tru_bank/base/tru_bank_fast.lib" }

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
