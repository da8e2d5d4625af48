include = "signoff/sgc_top.limits.toml"
design = "designs/sgc_top.json"

[[macro]]
name = "fakeram7_64x256"
model = ["ram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["ram/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["ram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["ram/fakeregfile_64x64.sv"]
