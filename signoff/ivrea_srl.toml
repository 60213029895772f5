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
