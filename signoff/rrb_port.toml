include = "signoff/rrb_port.limits.toml"
design = "designs/rrb_port.json"
patience = 3

[files]
synth = "build/rrb_port/synth.v"
odb = "build/rrb_port/final.odb"
gds = "build/rrb_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rrb_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrb_port/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains are stitched by the flow after synthesis"
