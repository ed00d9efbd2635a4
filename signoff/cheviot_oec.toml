include = "signoff/cheviot_oec.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/cheviot_oec/synth/synth.v"
odb = "build/cheviot_oec/final/final.odb"
gds = "build/cheviot_oec/final/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS, OWN BEHAVIOURAL MODELS WITH THE LEF PIN NAMES
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]
