include = "signoff/sgc_codec.limits.toml"
design = "designs/sgc_codec.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["ram/fakeregfile_64x64.sv"]
