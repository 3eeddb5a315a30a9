include = "signoff/etrog_rrb.limits.toml"
design = "designs/etrog_rrb.json"
patience = 4

[files]
synth = "build/etrog_rrb/1_synth.v"
odb = "build/etrog_rrb/final.odb"
gds = "build/etrog_rrb/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/etrog_rrb/func.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "rrb_port"
lef = "build/rrb_port/views/rrb_port.lef"
gds = "build/rrb_port/final.gds"
lib = { slow = "build/rrb_port/views/rrb_port_ss.lib", typical = "build/rrb_port/views/rrb_port_tt.lib", fast = "build/rrb_port/views/rrb_port_ff.lib" }
