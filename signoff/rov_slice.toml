include = ["signoff/rov_slice.limits.toml", "signoff/rov_slice.flow.toml"]
design = "designs/rov_slice.json"

# The kit's model of this macro has other pin names; ours follows the LEF
[[macro]]
name = "fakeregfile_64x64"
model = "sim/fakeregfile_64x64.v"
