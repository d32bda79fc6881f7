include = "signoff/tru_bank.limits.toml"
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

[[mode]]
name = "func"
sdc = ["flow/tru_bank/tru_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/tru_bank/tru_bank.sdc"]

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
synth = "build/tru_bank/results/asap7/tru_bank/base/1_2_yosys.v"
odb = "build/tru_bank/results/asap7/tru_bank/base/6_final.odb"
gds = "build/tru_bank/results/asap7/tru_bank/base/6_final.gds"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched into four chains after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer for test mode to bypass; the port keeps the partitions' test interface alike"

# The top feeds the partition where its M7 straps, 10.8 um apart, cross the
# partition's M6 straps. The crossings keep the M7 straps' phase at the
# partition's place in the first floorplan of the top, over the partition's
# new outline, until the top is placed again in the new shape.
[power.sources]
VDD = [
  ["M6", 5.864, 2.233], ["M6", 5.864, 4.933], ["M6", 5.864, 7.633], ["M6", 5.864, 10.333], ["M6", 5.864, 13.033], ["M6", 5.864, 15.733], ["M6", 5.864, 18.433], ["M6", 5.864, 21.133],
  ["M6", 5.864, 23.833], ["M6", 5.864, 26.533], ["M6", 5.864, 29.233], ["M6", 5.864, 31.933], ["M6", 5.864, 34.633], ["M6", 5.864, 37.333], ["M6", 5.864, 40.033], ["M6", 5.864, 42.733],
  ["M6", 5.864, 45.433], ["M6", 5.864, 48.133], ["M6", 5.864, 50.833], ["M6", 5.864, 53.533], ["M6", 5.864, 56.233], ["M6", 5.864, 58.933], ["M6", 5.864, 61.633], ["M6", 5.864, 64.333],
  ["M6", 5.864, 67.033], ["M6", 5.864, 69.733], ["M6", 5.864, 72.433], ["M6", 5.864, 75.133],
  ["M6", 16.664, 2.233], ["M6", 16.664, 4.933], ["M6", 16.664, 7.633], ["M6", 16.664, 10.333], ["M6", 16.664, 13.033], ["M6", 16.664, 15.733], ["M6", 16.664, 18.433], ["M6", 16.664, 21.133],
  ["M6", 16.664, 23.833], ["M6", 16.664, 26.533], ["M6", 16.664, 29.233], ["M6", 16.664, 31.933], ["M6", 16.664, 34.633], ["M6", 16.664, 37.333], ["M6", 16.664, 40.033], ["M6", 16.664, 42.733],
  ["M6", 16.664, 45.433], ["M6", 16.664, 48.133], ["M6", 16.664, 50.833], ["M6", 16.664, 53.533], ["M6", 16.664, 56.233], ["M6", 16.664, 58.933], ["M6", 16.664, 61.633], ["M6", 16.664, 64.333],
  ["M6", 16.664, 67.033], ["M6", 16.664, 69.733], ["M6", 16.664, 72.433], ["M6", 16.664, 75.133],
  ["M6", 27.464, 2.233], ["M6", 27.464, 4.933], ["M6", 27.464, 7.633], ["M6", 27.464, 10.333], ["M6", 27.464, 13.033], ["M6", 27.464, 15.733], ["M6", 27.464, 18.433], ["M6", 27.464, 21.133],
  ["M6", 27.464, 23.833], ["M6", 27.464, 26.533], ["M6", 27.464, 29.233], ["M6", 27.464, 31.933], ["M6", 27.464, 34.633], ["M6", 27.464, 37.333], ["M6", 27.464, 40.033], ["M6", 27.464, 42.733],
  ["M6", 27.464, 45.433], ["M6", 27.464, 48.133], ["M6", 27.464, 50.833], ["M6", 27.464, 53.533], ["M6", 27.464, 56.233], ["M6", 27.464, 58.933], ["M6", 27.464, 61.633], ["M6", 27.464, 64.333],
  ["M6", 27.464, 67.033], ["M6", 27.464, 69.733], ["M6", 27.464, 72.433], ["M6", 27.464, 75.133],
  ["M6", 38.264, 2.233], ["M6", 38.264, 4.933], ["M6", 38.264, 7.633], ["M6", 38.264, 10.333], ["M6", 38.264, 13.033], ["M6", 38.264, 15.733], ["M6", 38.264, 18.433], ["M6", 38.264, 21.133],
  ["M6", 38.264, 23.833], ["M6", 38.264, 26.533], ["M6", 38.264, 29.233], ["M6", 38.264, 31.933], ["M6", 38.264, 34.633], ["M6", 38.264, 37.333], ["M6", 38.264, 40.033], ["M6", 38.264, 42.733],
  ["M6", 38.264, 45.433], ["M6", 38.264, 48.133], ["M6", 38.264, 50.833], ["M6", 38.264, 53.533], ["M6", 38.264, 56.233], ["M6", 38.264, 58.933], ["M6", 38.264, 61.633], ["M6", 38.264, 64.333],
  ["M6", 38.264, 67.033], ["M6", 38.264, 69.733], ["M6", 38.264, 72.433], ["M6", 38.264, 75.133],
  ["M6", 49.064, 2.233], ["M6", 49.064, 4.933], ["M6", 49.064, 7.633], ["M6", 49.064, 10.333], ["M6", 49.064, 13.033], ["M6", 49.064, 15.733], ["M6", 49.064, 18.433], ["M6", 49.064, 21.133],
  ["M6", 49.064, 23.833], ["M6", 49.064, 26.533], ["M6", 49.064, 29.233], ["M6", 49.064, 31.933], ["M6", 49.064, 34.633], ["M6", 49.064, 37.333], ["M6", 49.064, 40.033], ["M6", 49.064, 42.733],
  ["M6", 49.064, 45.433], ["M6", 49.064, 48.133], ["M6", 49.064, 50.833], ["M6", 49.064, 53.533], ["M6", 49.064, 56.233], ["M6", 49.064, 58.933], ["M6", 49.064, 61.633], ["M6", 49.064, 64.333],
  ["M6", 49.064, 67.033], ["M6", 49.064, 69.733], ["M6", 49.064, 72.433], ["M6", 49.064, 75.133],
  ["M6", 59.864, 2.233], ["M6", 59.864, 4.933], ["M6", 59.864, 7.633], ["M6", 59.864, 10.333], ["M6", 59.864, 13.033], ["M6", 59.864, 15.733], ["M6", 59.864, 18.433], ["M6", 59.864, 21.133],
  ["M6", 59.864, 23.833], ["M6", 59.864, 26.533], ["M6", 59.864, 29.233], ["M6", 59.864, 31.933], ["M6", 59.864, 34.633], ["M6", 59.864, 37.333], ["M6", 59.864, 40.033], ["M6", 59.864, 42.733],
  ["M6", 59.864, 45.433], ["M6", 59.864, 48.133], ["M6", 59.864, 50.833], ["M6", 59.864, 53.533], ["M6", 59.864, 56.233], ["M6", 59.864, 58.933], ["M6", 59.864, 61.633], ["M6", 59.864, 64.333],
  ["M6", 59.864, 67.033], ["M6", 59.864, 69.733], ["M6", 59.864, 72.433], ["M6", 59.864, 75.133],
  ["M6", 70.664, 2.233], ["M6", 70.664, 4.933], ["M6", 70.664, 7.633], ["M6", 70.664, 10.333], ["M6", 70.664, 13.033], ["M6", 70.664, 15.733], ["M6", 70.664, 18.433], ["M6", 70.664, 21.133],
  ["M6", 70.664, 23.833], ["M6", 70.664, 26.533], ["M6", 70.664, 29.233], ["M6", 70.664, 31.933], ["M6", 70.664, 34.633], ["M6", 70.664, 37.333], ["M6", 70.664, 40.033], ["M6", 70.664, 42.733],
  ["M6", 70.664, 45.433], ["M6", 70.664, 48.133], ["M6", 70.664, 50.833], ["M6", 70.664, 53.533], ["M6", 70.664, 56.233], ["M6", 70.664, 58.933], ["M6", 70.664, 61.633], ["M6", 70.664, 64.333],
  ["M6", 70.664, 67.033], ["M6", 70.664, 69.733], ["M6", 70.664, 72.433], ["M6", 70.664, 75.133],
  ["M6", 81.464, 2.233], ["M6", 81.464, 4.933], ["M6", 81.464, 7.633], ["M6", 81.464, 10.333], ["M6", 81.464, 13.033], ["M6", 81.464, 15.733], ["M6", 81.464, 18.433], ["M6", 81.464, 21.133],
  ["M6", 81.464, 23.833], ["M6", 81.464, 26.533], ["M6", 81.464, 29.233], ["M6", 81.464, 31.933], ["M6", 81.464, 34.633], ["M6", 81.464, 37.333], ["M6", 81.464, 40.033], ["M6", 81.464, 42.733],
  ["M6", 81.464, 45.433], ["M6", 81.464, 48.133], ["M6", 81.464, 50.833], ["M6", 81.464, 53.533], ["M6", 81.464, 56.233], ["M6", 81.464, 58.933], ["M6", 81.464, 61.633], ["M6", 81.464, 64.333],
  ["M6", 81.464, 67.033], ["M6", 81.464, 69.733], ["M6", 81.464, 72.433], ["M6", 81.464, 75.133],
  ["M6", 92.264, 2.233], ["M6", 92.264, 4.933], ["M6", 92.264, 7.633], ["M6", 92.264, 10.333], ["M6", 92.264, 13.033], ["M6", 92.264, 15.733], ["M6", 92.264, 18.433], ["M6", 92.264, 21.133],
  ["M6", 92.264, 23.833], ["M6", 92.264, 26.533], ["M6", 92.264, 29.233], ["M6", 92.264, 31.933], ["M6", 92.264, 34.633], ["M6", 92.264, 37.333], ["M6", 92.264, 40.033], ["M6", 92.264, 42.733],
  ["M6", 92.264, 45.433], ["M6", 92.264, 48.133], ["M6", 92.264, 50.833], ["M6", 92.264, 53.533], ["M6", 92.264, 56.233], ["M6", 92.264, 58.933], ["M6", 92.264, 61.633], ["M6", 92.264, 64.333],
  ["M6", 92.264, 67.033], ["M6", 92.264, 69.733], ["M6", 92.264, 72.433], ["M6", 92.264, 75.133],
  ["M6", 103.064, 2.233], ["M6", 103.064, 4.933], ["M6", 103.064, 7.633], ["M6", 103.064, 10.333], ["M6", 103.064, 13.033], ["M6", 103.064, 15.733], ["M6", 103.064, 18.433], ["M6", 103.064, 21.133],
  ["M6", 103.064, 23.833], ["M6", 103.064, 26.533], ["M6", 103.064, 29.233], ["M6", 103.064, 31.933], ["M6", 103.064, 34.633], ["M6", 103.064, 37.333], ["M6", 103.064, 40.033], ["M6", 103.064, 42.733],
  ["M6", 103.064, 45.433], ["M6", 103.064, 48.133], ["M6", 103.064, 50.833], ["M6", 103.064, 53.533], ["M6", 103.064, 56.233], ["M6", 103.064, 58.933], ["M6", 103.064, 61.633], ["M6", 103.064, 64.333],
  ["M6", 103.064, 67.033], ["M6", 103.064, 69.733], ["M6", 103.064, 72.433], ["M6", 103.064, 75.133],
  ["M6", 113.864, 2.233], ["M6", 113.864, 4.933], ["M6", 113.864, 7.633], ["M6", 113.864, 10.333], ["M6", 113.864, 13.033], ["M6", 113.864, 15.733], ["M6", 113.864, 18.433], ["M6", 113.864, 21.133],
  ["M6", 113.864, 23.833], ["M6", 113.864, 26.533], ["M6", 113.864, 29.233], ["M6", 113.864, 31.933], ["M6", 113.864, 34.633], ["M6", 113.864, 37.333], ["M6", 113.864, 40.033], ["M6", 113.864, 42.733],
  ["M6", 113.864, 45.433], ["M6", 113.864, 48.133], ["M6", 113.864, 50.833], ["M6", 113.864, 53.533], ["M6", 113.864, 56.233], ["M6", 113.864, 58.933], ["M6", 113.864, 61.633], ["M6", 113.864, 64.333],
  ["M6", 113.864, 67.033], ["M6", 113.864, 69.733], ["M6", 113.864, 72.433], ["M6", 113.864, 75.133],
]
VSS = [
  ["M6", 5.192, 1.593], ["M6", 5.192, 4.293], ["M6", 5.192, 6.993], ["M6", 5.192, 9.693], ["M6", 5.192, 12.393], ["M6", 5.192, 15.093], ["M6", 5.192, 17.793], ["M6", 5.192, 20.493],
  ["M6", 5.192, 23.193], ["M6", 5.192, 25.893], ["M6", 5.192, 28.593], ["M6", 5.192, 31.293], ["M6", 5.192, 33.993], ["M6", 5.192, 36.693], ["M6", 5.192, 39.393], ["M6", 5.192, 42.093],
  ["M6", 5.192, 44.793], ["M6", 5.192, 47.493], ["M6", 5.192, 50.193], ["M6", 5.192, 52.893], ["M6", 5.192, 55.593], ["M6", 5.192, 58.293], ["M6", 5.192, 60.993], ["M6", 5.192, 63.693],
  ["M6", 5.192, 66.393], ["M6", 5.192, 69.093], ["M6", 5.192, 71.793], ["M6", 5.192, 74.493], ["M6", 5.192, 77.193],
  ["M6", 15.992, 1.593], ["M6", 15.992, 4.293], ["M6", 15.992, 6.993], ["M6", 15.992, 9.693], ["M6", 15.992, 12.393], ["M6", 15.992, 15.093], ["M6", 15.992, 17.793], ["M6", 15.992, 20.493],
  ["M6", 15.992, 23.193], ["M6", 15.992, 25.893], ["M6", 15.992, 28.593], ["M6", 15.992, 31.293], ["M6", 15.992, 33.993], ["M6", 15.992, 36.693], ["M6", 15.992, 39.393], ["M6", 15.992, 42.093],
  ["M6", 15.992, 44.793], ["M6", 15.992, 47.493], ["M6", 15.992, 50.193], ["M6", 15.992, 52.893], ["M6", 15.992, 55.593], ["M6", 15.992, 58.293], ["M6", 15.992, 60.993], ["M6", 15.992, 63.693],
  ["M6", 15.992, 66.393], ["M6", 15.992, 69.093], ["M6", 15.992, 71.793], ["M6", 15.992, 74.493], ["M6", 15.992, 77.193],
  ["M6", 26.792, 1.593], ["M6", 26.792, 4.293], ["M6", 26.792, 6.993], ["M6", 26.792, 9.693], ["M6", 26.792, 12.393], ["M6", 26.792, 15.093], ["M6", 26.792, 17.793], ["M6", 26.792, 20.493],
  ["M6", 26.792, 23.193], ["M6", 26.792, 25.893], ["M6", 26.792, 28.593], ["M6", 26.792, 31.293], ["M6", 26.792, 33.993], ["M6", 26.792, 36.693], ["M6", 26.792, 39.393], ["M6", 26.792, 42.093],
  ["M6", 26.792, 44.793], ["M6", 26.792, 47.493], ["M6", 26.792, 50.193], ["M6", 26.792, 52.893], ["M6", 26.792, 55.593], ["M6", 26.792, 58.293], ["M6", 26.792, 60.993], ["M6", 26.792, 63.693],
  ["M6", 26.792, 66.393], ["M6", 26.792, 69.093], ["M6", 26.792, 71.793], ["M6", 26.792, 74.493], ["M6", 26.792, 77.193],
  ["M6", 37.592, 1.593], ["M6", 37.592, 4.293], ["M6", 37.592, 6.993], ["M6", 37.592, 9.693], ["M6", 37.592, 12.393], ["M6", 37.592, 15.093], ["M6", 37.592, 17.793], ["M6", 37.592, 20.493],
  ["M6", 37.592, 23.193], ["M6", 37.592, 25.893], ["M6", 37.592, 28.593], ["M6", 37.592, 31.293], ["M6", 37.592, 33.993], ["M6", 37.592, 36.693], ["M6", 37.592, 39.393], ["M6", 37.592, 42.093],
  ["M6", 37.592, 44.793], ["M6", 37.592, 47.493], ["M6", 37.592, 50.193], ["M6", 37.592, 52.893], ["M6", 37.592, 55.593], ["M6", 37.592, 58.293], ["M6", 37.592, 60.993], ["M6", 37.592, 63.693],
  ["M6", 37.592, 66.393], ["M6", 37.592, 69.093], ["M6", 37.592, 71.793], ["M6", 37.592, 74.493], ["M6", 37.592, 77.193],
  ["M6", 48.392, 1.593], ["M6", 48.392, 4.293], ["M6", 48.392, 6.993], ["M6", 48.392, 9.693], ["M6", 48.392, 12.393], ["M6", 48.392, 15.093], ["M6", 48.392, 17.793], ["M6", 48.392, 20.493],
  ["M6", 48.392, 23.193], ["M6", 48.392, 25.893], ["M6", 48.392, 28.593], ["M6", 48.392, 31.293], ["M6", 48.392, 33.993], ["M6", 48.392, 36.693], ["M6", 48.392, 39.393], ["M6", 48.392, 42.093],
  ["M6", 48.392, 44.793], ["M6", 48.392, 47.493], ["M6", 48.392, 50.193], ["M6", 48.392, 52.893], ["M6", 48.392, 55.593], ["M6", 48.392, 58.293], ["M6", 48.392, 60.993], ["M6", 48.392, 63.693],
  ["M6", 48.392, 66.393], ["M6", 48.392, 69.093], ["M6", 48.392, 71.793], ["M6", 48.392, 74.493], ["M6", 48.392, 77.193],
  ["M6", 59.192, 1.593], ["M6", 59.192, 4.293], ["M6", 59.192, 6.993], ["M6", 59.192, 9.693], ["M6", 59.192, 12.393], ["M6", 59.192, 15.093], ["M6", 59.192, 17.793], ["M6", 59.192, 20.493],
  ["M6", 59.192, 23.193], ["M6", 59.192, 25.893], ["M6", 59.192, 28.593], ["M6", 59.192, 31.293], ["M6", 59.192, 33.993], ["M6", 59.192, 36.693], ["M6", 59.192, 39.393], ["M6", 59.192, 42.093],
  ["M6", 59.192, 44.793], ["M6", 59.192, 47.493], ["M6", 59.192, 50.193], ["M6", 59.192, 52.893], ["M6", 59.192, 55.593], ["M6", 59.192, 58.293], ["M6", 59.192, 60.993], ["M6", 59.192, 63.693],
  ["M6", 59.192, 66.393], ["M6", 59.192, 69.093], ["M6", 59.192, 71.793], ["M6", 59.192, 74.493], ["M6", 59.192, 77.193],
  ["M6", 69.992, 1.593], ["M6", 69.992, 4.293], ["M6", 69.992, 6.993], ["M6", 69.992, 9.693], ["M6", 69.992, 12.393], ["M6", 69.992, 15.093], ["M6", 69.992, 17.793], ["M6", 69.992, 20.493],
  ["M6", 69.992, 23.193], ["M6", 69.992, 25.893], ["M6", 69.992, 28.593], ["M6", 69.992, 31.293], ["M6", 69.992, 33.993], ["M6", 69.992, 36.693], ["M6", 69.992, 39.393], ["M6", 69.992, 42.093],
  ["M6", 69.992, 44.793], ["M6", 69.992, 47.493], ["M6", 69.992, 50.193], ["M6", 69.992, 52.893], ["M6", 69.992, 55.593], ["M6", 69.992, 58.293], ["M6", 69.992, 60.993], ["M6", 69.992, 63.693],
  ["M6", 69.992, 66.393], ["M6", 69.992, 69.093], ["M6", 69.992, 71.793], ["M6", 69.992, 74.493], ["M6", 69.992, 77.193],
  ["M6", 80.792, 1.593], ["M6", 80.792, 4.293], ["M6", 80.792, 6.993], ["M6", 80.792, 9.693], ["M6", 80.792, 12.393], ["M6", 80.792, 15.093], ["M6", 80.792, 17.793], ["M6", 80.792, 20.493],
  ["M6", 80.792, 23.193], ["M6", 80.792, 25.893], ["M6", 80.792, 28.593], ["M6", 80.792, 31.293], ["M6", 80.792, 33.993], ["M6", 80.792, 36.693], ["M6", 80.792, 39.393], ["M6", 80.792, 42.093],
  ["M6", 80.792, 44.793], ["M6", 80.792, 47.493], ["M6", 80.792, 50.193], ["M6", 80.792, 52.893], ["M6", 80.792, 55.593], ["M6", 80.792, 58.293], ["M6", 80.792, 60.993], ["M6", 80.792, 63.693],
  ["M6", 80.792, 66.393], ["M6", 80.792, 69.093], ["M6", 80.792, 71.793], ["M6", 80.792, 74.493], ["M6", 80.792, 77.193],
  ["M6", 91.592, 1.593], ["M6", 91.592, 4.293], ["M6", 91.592, 6.993], ["M6", 91.592, 9.693], ["M6", 91.592, 12.393], ["M6", 91.592, 15.093], ["M6", 91.592, 17.793], ["M6", 91.592, 20.493],
  ["M6", 91.592, 23.193], ["M6", 91.592, 25.893], ["M6", 91.592, 28.593], ["M6", 91.592, 31.293], ["M6", 91.592, 33.993], ["M6", 91.592, 36.693], ["M6", 91.592, 39.393], ["M6", 91.592, 42.093],
  ["M6", 91.592, 44.793], ["M6", 91.592, 47.493], ["M6", 91.592, 50.193], ["M6", 91.592, 52.893], ["M6", 91.592, 55.593], ["M6", 91.592, 58.293], ["M6", 91.592, 60.993], ["M6", 91.592, 63.693],
  ["M6", 91.592, 66.393], ["M6", 91.592, 69.093], ["M6", 91.592, 71.793], ["M6", 91.592, 74.493], ["M6", 91.592, 77.193],
  ["M6", 102.392, 1.593], ["M6", 102.392, 4.293], ["M6", 102.392, 6.993], ["M6", 102.392, 9.693], ["M6", 102.392, 12.393], ["M6", 102.392, 15.093], ["M6", 102.392, 17.793], ["M6", 102.392, 20.493],
  ["M6", 102.392, 23.193], ["M6", 102.392, 25.893], ["M6", 102.392, 28.593], ["M6", 102.392, 31.293], ["M6", 102.392, 33.993], ["M6", 102.392, 36.693], ["M6", 102.392, 39.393], ["M6", 102.392, 42.093],
  ["M6", 102.392, 44.793], ["M6", 102.392, 47.493], ["M6", 102.392, 50.193], ["M6", 102.392, 52.893], ["M6", 102.392, 55.593], ["M6", 102.392, 58.293], ["M6", 102.392, 60.993], ["M6", 102.392, 63.693],
  ["M6", 102.392, 66.393], ["M6", 102.392, 69.093], ["M6", 102.392, 71.793], ["M6", 102.392, 74.493], ["M6", 102.392, 77.193],
  ["M6", 113.192, 1.593], ["M6", 113.192, 4.293], ["M6", 113.192, 6.993], ["M6", 113.192, 9.693], ["M6", 113.192, 12.393], ["M6", 113.192, 15.093], ["M6", 113.192, 17.793], ["M6", 113.192, 20.493],
  ["M6", 113.192, 23.193], ["M6", 113.192, 25.893], ["M6", 113.192, 28.593], ["M6", 113.192, 31.293], ["M6", 113.192, 33.993], ["M6", 113.192, 36.693], ["M6", 113.192, 39.393], ["M6", 113.192, 42.093],
  ["M6", 113.192, 44.793], ["M6", 113.192, 47.493], ["M6", 113.192, 50.193], ["M6", 113.192, 52.893], ["M6", 113.192, 55.593], ["M6", 113.192, 58.293], ["M6", 113.192, 60.993], ["M6", 113.192, 63.693],
  ["M6", 113.192, 66.393], ["M6", 113.192, 69.093], ["M6", 113.192, 71.793], ["M6", 113.192, 74.493], ["M6", 113.192, 77.193],
]
