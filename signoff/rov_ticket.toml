include = ["signoff/rov_ticket.limits.toml", "signoff/rov_ticket.flow.toml"]
design = "designs/rov_ticket.json"

# The kit's model of this macro has other pin names; ours follows the LEF
[[macro]]
name = "fakeregfile_64x64"
model = "sim/fakeregfile_64x64.v"
