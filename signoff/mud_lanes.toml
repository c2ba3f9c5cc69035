# Top level bench at another lane count
# The bench cannot set a parameter, so the run reads a copy of design.json that defines MUD_LANES, which
# mud_cluster takes as the default of LANES. make lanes-bench writes the copy and gives its path.

include = "signoff/mud_top.limits.toml"
name = "mud_lanes-$lanes"
design = "$design"
patience = 3

[vars]
lanes = "16"
design = "design.json"

# memories, by their models
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]
