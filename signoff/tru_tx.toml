include = "signoff/tru_tx.limits.toml"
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

[[mode]]
name = "func"
sdc = ["flow/tru_tx/tru_tx.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/tru_tx/tru_tx.sdc"]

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

[files]
synth = "build/tru_tx/results/asap7/tru_tx/base/1_2_yosys.v"
odb = "build/tru_tx/results/asap7/tru_tx/base/6_final.odb"
gds = "build/tru_tx/results/asap7/tru_tx/base/6_final.gds"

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

# The top feeds the partition where its M7 straps, 10.8 um apart, cross the
# partition's M6 straps. The crossings keep the M7 straps' phase at the
# partition's place in the first floorplan of the top, over the partition's
# new outline, until the top is placed again in the new shape.
[power.sources]
VDD = [
  ["M6", 5.336, 2.233], ["M6", 5.336, 4.933], ["M6", 5.336, 7.633], ["M6", 5.336, 10.333], ["M6", 5.336, 13.033], ["M6", 5.336, 15.733], ["M6", 5.336, 18.433], ["M6", 5.336, 21.133],
  ["M6", 5.336, 23.833], ["M6", 5.336, 26.533], ["M6", 5.336, 29.233], ["M6", 5.336, 31.933], ["M6", 5.336, 34.633], ["M6", 5.336, 37.333], ["M6", 5.336, 40.033], ["M6", 5.336, 42.733],
  ["M6", 5.336, 45.433], ["M6", 5.336, 48.133], ["M6", 5.336, 50.833], ["M6", 5.336, 53.533], ["M6", 5.336, 56.233], ["M6", 5.336, 58.933], ["M6", 5.336, 61.633], ["M6", 5.336, 64.333],
  ["M6", 5.336, 67.033], ["M6", 5.336, 69.733], ["M6", 5.336, 72.433], ["M6", 5.336, 75.133],
  ["M6", 16.136, 2.233], ["M6", 16.136, 4.933], ["M6", 16.136, 7.633], ["M6", 16.136, 10.333], ["M6", 16.136, 13.033], ["M6", 16.136, 15.733], ["M6", 16.136, 18.433], ["M6", 16.136, 21.133],
  ["M6", 16.136, 23.833], ["M6", 16.136, 26.533], ["M6", 16.136, 29.233], ["M6", 16.136, 31.933], ["M6", 16.136, 34.633], ["M6", 16.136, 37.333], ["M6", 16.136, 40.033], ["M6", 16.136, 42.733],
  ["M6", 16.136, 45.433], ["M6", 16.136, 48.133], ["M6", 16.136, 50.833], ["M6", 16.136, 53.533], ["M6", 16.136, 56.233], ["M6", 16.136, 58.933], ["M6", 16.136, 61.633], ["M6", 16.136, 64.333],
  ["M6", 16.136, 67.033], ["M6", 16.136, 69.733], ["M6", 16.136, 72.433], ["M6", 16.136, 75.133],
  ["M6", 26.936, 2.233], ["M6", 26.936, 4.933], ["M6", 26.936, 7.633], ["M6", 26.936, 10.333], ["M6", 26.936, 13.033], ["M6", 26.936, 15.733], ["M6", 26.936, 18.433], ["M6", 26.936, 21.133],
  ["M6", 26.936, 23.833], ["M6", 26.936, 26.533], ["M6", 26.936, 29.233], ["M6", 26.936, 31.933], ["M6", 26.936, 34.633], ["M6", 26.936, 37.333], ["M6", 26.936, 40.033], ["M6", 26.936, 42.733],
  ["M6", 26.936, 45.433], ["M6", 26.936, 48.133], ["M6", 26.936, 50.833], ["M6", 26.936, 53.533], ["M6", 26.936, 56.233], ["M6", 26.936, 58.933], ["M6", 26.936, 61.633], ["M6", 26.936, 64.333],
  ["M6", 26.936, 67.033], ["M6", 26.936, 69.733], ["M6", 26.936, 72.433], ["M6", 26.936, 75.133],
  ["M6", 37.736, 2.233], ["M6", 37.736, 4.933], ["M6", 37.736, 7.633], ["M6", 37.736, 10.333], ["M6", 37.736, 13.033], ["M6", 37.736, 15.733], ["M6", 37.736, 18.433], ["M6", 37.736, 21.133],
  ["M6", 37.736, 23.833], ["M6", 37.736, 26.533], ["M6", 37.736, 29.233], ["M6", 37.736, 31.933], ["M6", 37.736, 34.633], ["M6", 37.736, 37.333], ["M6", 37.736, 40.033], ["M6", 37.736, 42.733],
  ["M6", 37.736, 45.433], ["M6", 37.736, 48.133], ["M6", 37.736, 50.833], ["M6", 37.736, 53.533], ["M6", 37.736, 56.233], ["M6", 37.736, 58.933], ["M6", 37.736, 61.633], ["M6", 37.736, 64.333],
  ["M6", 37.736, 67.033], ["M6", 37.736, 69.733], ["M6", 37.736, 72.433], ["M6", 37.736, 75.133],
  ["M6", 48.536, 2.233], ["M6", 48.536, 4.933], ["M6", 48.536, 7.633], ["M6", 48.536, 10.333], ["M6", 48.536, 13.033], ["M6", 48.536, 15.733], ["M6", 48.536, 18.433], ["M6", 48.536, 21.133],
  ["M6", 48.536, 23.833], ["M6", 48.536, 26.533], ["M6", 48.536, 29.233], ["M6", 48.536, 31.933], ["M6", 48.536, 34.633], ["M6", 48.536, 37.333], ["M6", 48.536, 40.033], ["M6", 48.536, 42.733],
  ["M6", 48.536, 45.433], ["M6", 48.536, 48.133], ["M6", 48.536, 50.833], ["M6", 48.536, 53.533], ["M6", 48.536, 56.233], ["M6", 48.536, 58.933], ["M6", 48.536, 61.633], ["M6", 48.536, 64.333],
  ["M6", 48.536, 67.033], ["M6", 48.536, 69.733], ["M6", 48.536, 72.433], ["M6", 48.536, 75.133],
  ["M6", 59.336, 2.233], ["M6", 59.336, 4.933], ["M6", 59.336, 7.633], ["M6", 59.336, 10.333], ["M6", 59.336, 13.033], ["M6", 59.336, 15.733], ["M6", 59.336, 18.433], ["M6", 59.336, 21.133],
  ["M6", 59.336, 23.833], ["M6", 59.336, 26.533], ["M6", 59.336, 29.233], ["M6", 59.336, 31.933], ["M6", 59.336, 34.633], ["M6", 59.336, 37.333], ["M6", 59.336, 40.033], ["M6", 59.336, 42.733],
  ["M6", 59.336, 45.433], ["M6", 59.336, 48.133], ["M6", 59.336, 50.833], ["M6", 59.336, 53.533], ["M6", 59.336, 56.233], ["M6", 59.336, 58.933], ["M6", 59.336, 61.633], ["M6", 59.336, 64.333],
  ["M6", 59.336, 67.033], ["M6", 59.336, 69.733], ["M6", 59.336, 72.433], ["M6", 59.336, 75.133],
  ["M6", 70.136, 2.233], ["M6", 70.136, 4.933], ["M6", 70.136, 7.633], ["M6", 70.136, 10.333], ["M6", 70.136, 13.033], ["M6", 70.136, 15.733], ["M6", 70.136, 18.433], ["M6", 70.136, 21.133],
  ["M6", 70.136, 23.833], ["M6", 70.136, 26.533], ["M6", 70.136, 29.233], ["M6", 70.136, 31.933], ["M6", 70.136, 34.633], ["M6", 70.136, 37.333], ["M6", 70.136, 40.033], ["M6", 70.136, 42.733],
  ["M6", 70.136, 45.433], ["M6", 70.136, 48.133], ["M6", 70.136, 50.833], ["M6", 70.136, 53.533], ["M6", 70.136, 56.233], ["M6", 70.136, 58.933], ["M6", 70.136, 61.633], ["M6", 70.136, 64.333],
  ["M6", 70.136, 67.033], ["M6", 70.136, 69.733], ["M6", 70.136, 72.433], ["M6", 70.136, 75.133],
  ["M6", 80.936, 2.233], ["M6", 80.936, 4.933], ["M6", 80.936, 7.633], ["M6", 80.936, 10.333], ["M6", 80.936, 13.033], ["M6", 80.936, 15.733], ["M6", 80.936, 18.433], ["M6", 80.936, 21.133],
  ["M6", 80.936, 23.833], ["M6", 80.936, 26.533], ["M6", 80.936, 29.233], ["M6", 80.936, 31.933], ["M6", 80.936, 34.633], ["M6", 80.936, 37.333], ["M6", 80.936, 40.033], ["M6", 80.936, 42.733],
  ["M6", 80.936, 45.433], ["M6", 80.936, 48.133], ["M6", 80.936, 50.833], ["M6", 80.936, 53.533], ["M6", 80.936, 56.233], ["M6", 80.936, 58.933], ["M6", 80.936, 61.633], ["M6", 80.936, 64.333],
  ["M6", 80.936, 67.033], ["M6", 80.936, 69.733], ["M6", 80.936, 72.433], ["M6", 80.936, 75.133],
  ["M6", 91.736, 2.233], ["M6", 91.736, 4.933], ["M6", 91.736, 7.633], ["M6", 91.736, 10.333], ["M6", 91.736, 13.033], ["M6", 91.736, 15.733], ["M6", 91.736, 18.433], ["M6", 91.736, 21.133],
  ["M6", 91.736, 23.833], ["M6", 91.736, 26.533], ["M6", 91.736, 29.233], ["M6", 91.736, 31.933], ["M6", 91.736, 34.633], ["M6", 91.736, 37.333], ["M6", 91.736, 40.033], ["M6", 91.736, 42.733],
  ["M6", 91.736, 45.433], ["M6", 91.736, 48.133], ["M6", 91.736, 50.833], ["M6", 91.736, 53.533], ["M6", 91.736, 56.233], ["M6", 91.736, 58.933], ["M6", 91.736, 61.633], ["M6", 91.736, 64.333],
  ["M6", 91.736, 67.033], ["M6", 91.736, 69.733], ["M6", 91.736, 72.433], ["M6", 91.736, 75.133],
]
VSS = [
  ["M6", 4.664, 1.593], ["M6", 4.664, 4.293], ["M6", 4.664, 6.993], ["M6", 4.664, 9.693], ["M6", 4.664, 12.393], ["M6", 4.664, 15.093], ["M6", 4.664, 17.793], ["M6", 4.664, 20.493],
  ["M6", 4.664, 23.193], ["M6", 4.664, 25.893], ["M6", 4.664, 28.593], ["M6", 4.664, 31.293], ["M6", 4.664, 33.993], ["M6", 4.664, 36.693], ["M6", 4.664, 39.393], ["M6", 4.664, 42.093],
  ["M6", 4.664, 44.793], ["M6", 4.664, 47.493], ["M6", 4.664, 50.193], ["M6", 4.664, 52.893], ["M6", 4.664, 55.593], ["M6", 4.664, 58.293], ["M6", 4.664, 60.993], ["M6", 4.664, 63.693],
  ["M6", 4.664, 66.393], ["M6", 4.664, 69.093], ["M6", 4.664, 71.793], ["M6", 4.664, 74.493], ["M6", 4.664, 77.193],
  ["M6", 15.464, 1.593], ["M6", 15.464, 4.293], ["M6", 15.464, 6.993], ["M6", 15.464, 9.693], ["M6", 15.464, 12.393], ["M6", 15.464, 15.093], ["M6", 15.464, 17.793], ["M6", 15.464, 20.493],
  ["M6", 15.464, 23.193], ["M6", 15.464, 25.893], ["M6", 15.464, 28.593], ["M6", 15.464, 31.293], ["M6", 15.464, 33.993], ["M6", 15.464, 36.693], ["M6", 15.464, 39.393], ["M6", 15.464, 42.093],
  ["M6", 15.464, 44.793], ["M6", 15.464, 47.493], ["M6", 15.464, 50.193], ["M6", 15.464, 52.893], ["M6", 15.464, 55.593], ["M6", 15.464, 58.293], ["M6", 15.464, 60.993], ["M6", 15.464, 63.693],
  ["M6", 15.464, 66.393], ["M6", 15.464, 69.093], ["M6", 15.464, 71.793], ["M6", 15.464, 74.493], ["M6", 15.464, 77.193],
  ["M6", 26.264, 1.593], ["M6", 26.264, 4.293], ["M6", 26.264, 6.993], ["M6", 26.264, 9.693], ["M6", 26.264, 12.393], ["M6", 26.264, 15.093], ["M6", 26.264, 17.793], ["M6", 26.264, 20.493],
  ["M6", 26.264, 23.193], ["M6", 26.264, 25.893], ["M6", 26.264, 28.593], ["M6", 26.264, 31.293], ["M6", 26.264, 33.993], ["M6", 26.264, 36.693], ["M6", 26.264, 39.393], ["M6", 26.264, 42.093],
  ["M6", 26.264, 44.793], ["M6", 26.264, 47.493], ["M6", 26.264, 50.193], ["M6", 26.264, 52.893], ["M6", 26.264, 55.593], ["M6", 26.264, 58.293], ["M6", 26.264, 60.993], ["M6", 26.264, 63.693],
  ["M6", 26.264, 66.393], ["M6", 26.264, 69.093], ["M6", 26.264, 71.793], ["M6", 26.264, 74.493], ["M6", 26.264, 77.193],
  ["M6", 37.064, 1.593], ["M6", 37.064, 4.293], ["M6", 37.064, 6.993], ["M6", 37.064, 9.693], ["M6", 37.064, 12.393], ["M6", 37.064, 15.093], ["M6", 37.064, 17.793], ["M6", 37.064, 20.493],
  ["M6", 37.064, 23.193], ["M6", 37.064, 25.893], ["M6", 37.064, 28.593], ["M6", 37.064, 31.293], ["M6", 37.064, 33.993], ["M6", 37.064, 36.693], ["M6", 37.064, 39.393], ["M6", 37.064, 42.093],
  ["M6", 37.064, 44.793], ["M6", 37.064, 47.493], ["M6", 37.064, 50.193], ["M6", 37.064, 52.893], ["M6", 37.064, 55.593], ["M6", 37.064, 58.293], ["M6", 37.064, 60.993], ["M6", 37.064, 63.693],
  ["M6", 37.064, 66.393], ["M6", 37.064, 69.093], ["M6", 37.064, 71.793], ["M6", 37.064, 74.493], ["M6", 37.064, 77.193],
  ["M6", 47.864, 1.593], ["M6", 47.864, 4.293], ["M6", 47.864, 6.993], ["M6", 47.864, 9.693], ["M6", 47.864, 12.393], ["M6", 47.864, 15.093], ["M6", 47.864, 17.793], ["M6", 47.864, 20.493],
  ["M6", 47.864, 23.193], ["M6", 47.864, 25.893], ["M6", 47.864, 28.593], ["M6", 47.864, 31.293], ["M6", 47.864, 33.993], ["M6", 47.864, 36.693], ["M6", 47.864, 39.393], ["M6", 47.864, 42.093],
  ["M6", 47.864, 44.793], ["M6", 47.864, 47.493], ["M6", 47.864, 50.193], ["M6", 47.864, 52.893], ["M6", 47.864, 55.593], ["M6", 47.864, 58.293], ["M6", 47.864, 60.993], ["M6", 47.864, 63.693],
  ["M6", 47.864, 66.393], ["M6", 47.864, 69.093], ["M6", 47.864, 71.793], ["M6", 47.864, 74.493], ["M6", 47.864, 77.193],
  ["M6", 58.664, 1.593], ["M6", 58.664, 4.293], ["M6", 58.664, 6.993], ["M6", 58.664, 9.693], ["M6", 58.664, 12.393], ["M6", 58.664, 15.093], ["M6", 58.664, 17.793], ["M6", 58.664, 20.493],
  ["M6", 58.664, 23.193], ["M6", 58.664, 25.893], ["M6", 58.664, 28.593], ["M6", 58.664, 31.293], ["M6", 58.664, 33.993], ["M6", 58.664, 36.693], ["M6", 58.664, 39.393], ["M6", 58.664, 42.093],
  ["M6", 58.664, 44.793], ["M6", 58.664, 47.493], ["M6", 58.664, 50.193], ["M6", 58.664, 52.893], ["M6", 58.664, 55.593], ["M6", 58.664, 58.293], ["M6", 58.664, 60.993], ["M6", 58.664, 63.693],
  ["M6", 58.664, 66.393], ["M6", 58.664, 69.093], ["M6", 58.664, 71.793], ["M6", 58.664, 74.493], ["M6", 58.664, 77.193],
  ["M6", 69.464, 1.593], ["M6", 69.464, 4.293], ["M6", 69.464, 6.993], ["M6", 69.464, 9.693], ["M6", 69.464, 12.393], ["M6", 69.464, 15.093], ["M6", 69.464, 17.793], ["M6", 69.464, 20.493],
  ["M6", 69.464, 23.193], ["M6", 69.464, 25.893], ["M6", 69.464, 28.593], ["M6", 69.464, 31.293], ["M6", 69.464, 33.993], ["M6", 69.464, 36.693], ["M6", 69.464, 39.393], ["M6", 69.464, 42.093],
  ["M6", 69.464, 44.793], ["M6", 69.464, 47.493], ["M6", 69.464, 50.193], ["M6", 69.464, 52.893], ["M6", 69.464, 55.593], ["M6", 69.464, 58.293], ["M6", 69.464, 60.993], ["M6", 69.464, 63.693],
  ["M6", 69.464, 66.393], ["M6", 69.464, 69.093], ["M6", 69.464, 71.793], ["M6", 69.464, 74.493], ["M6", 69.464, 77.193],
  ["M6", 80.264, 1.593], ["M6", 80.264, 4.293], ["M6", 80.264, 6.993], ["M6", 80.264, 9.693], ["M6", 80.264, 12.393], ["M6", 80.264, 15.093], ["M6", 80.264, 17.793], ["M6", 80.264, 20.493],
  ["M6", 80.264, 23.193], ["M6", 80.264, 25.893], ["M6", 80.264, 28.593], ["M6", 80.264, 31.293], ["M6", 80.264, 33.993], ["M6", 80.264, 36.693], ["M6", 80.264, 39.393], ["M6", 80.264, 42.093],
  ["M6", 80.264, 44.793], ["M6", 80.264, 47.493], ["M6", 80.264, 50.193], ["M6", 80.264, 52.893], ["M6", 80.264, 55.593], ["M6", 80.264, 58.293], ["M6", 80.264, 60.993], ["M6", 80.264, 63.693],
  ["M6", 80.264, 66.393], ["M6", 80.264, 69.093], ["M6", 80.264, 71.793], ["M6", 80.264, 74.493], ["M6", 80.264, 77.193],
  ["M6", 91.064, 1.593], ["M6", 91.064, 4.293], ["M6", 91.064, 6.993], ["M6", 91.064, 9.693], ["M6", 91.064, 12.393], ["M6", 91.064, 15.093], ["M6", 91.064, 17.793], ["M6", 91.064, 20.493],
  ["M6", 91.064, 23.193], ["M6", 91.064, 25.893], ["M6", 91.064, 28.593], ["M6", 91.064, 31.293], ["M6", 91.064, 33.993], ["M6", 91.064, 36.693], ["M6", 91.064, 39.393], ["M6", 91.064, 42.093],
  ["M6", 91.064, 44.793], ["M6", 91.064, 47.493], ["M6", 91.064, 50.193], ["M6", 91.064, 52.893], ["M6", 91.064, 55.593], ["M6", 91.064, 58.293], ["M6", 91.064, 60.993], ["M6", 91.064, 63.693],
  ["M6", 91.064, 66.393], ["M6", 91.064, 69.093], ["M6", 91.064, 71.793], ["M6", 91.064, 74.493], ["M6", 91.064, 77.193],
]
