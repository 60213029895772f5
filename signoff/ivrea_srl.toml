include = "signoff/ivrea_srl.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/ivrea_srl/base/1_2_yosys.v"
odb = "build/flow/results/asap7/ivrea_srl/base/6_final.odb"
gds = "build/flow/results/asap7/ivrea_srl/base/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["flow/constraints/ivrea_srl.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ivrea_srl_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the nine chains stitched after placement"

# one bump per rail in every 50 x 50 um window, on the M9 strap of that rail
# nearest the window centre
[power]
sources.VDD = [
  ["M9", 28.96, 25.0], ["M9", 72.16, 25.0], ["M9", 126.16, 25.0], ["M9", 180.16, 25.0], ["M9", 212.56, 25.0],
  ["M9", 28.96, 75.0], ["M9", 72.16, 75.0], ["M9", 126.16, 75.0], ["M9", 180.16, 75.0], ["M9", 212.56, 75.0],
  ["M9", 28.96, 124.0], ["M9", 72.16, 124.0], ["M9", 126.16, 124.0], ["M9", 180.16, 124.0], ["M9", 212.56, 124.0],
]
sources.VSS = [
  ["M9", 25.76, 25.0], ["M9", 79.76, 25.0], ["M9", 122.96, 25.0], ["M9", 176.96, 25.0], ["M9", 209.36, 25.0],
  ["M9", 25.76, 75.0], ["M9", 79.76, 75.0], ["M9", 122.96, 75.0], ["M9", 176.96, 75.0], ["M9", 209.36, 75.0],
  ["M9", 25.76, 124.0], ["M9", 79.76, 124.0], ["M9", 122.96, 124.0], ["M9", 176.96, 124.0], ["M9", 209.36, 124.0],
]
