include = "signoff/dft_precoder.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/dft_precoder/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dft_precoder/base/6_final.odb"
gds = "build/flow/results/asap7/dft_precoder/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]
