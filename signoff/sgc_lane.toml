include = "signoff/sgc_lane.limits.toml"
design = "designs/sgc_lane.json"

[[macro]]
name = "fakeram7_64x256"
model = ["ram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["ram/fakeram_256x64.sv"]
