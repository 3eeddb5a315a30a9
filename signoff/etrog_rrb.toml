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

[[mode]]
name = "shift"
sdc = ["constraints/etrog_rrb/shift.sdc"]

# Boundary drive and load of every port, as the interface states them
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan pins on clk, from the tester's side of the package
[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_en"]
input_ns = [0.0, 0.2]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"]
output_ns = [0.0, 0.2]

# Scan chain 4 on pclk
[[timing.port]]
name = "scan_in[4]"
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out[4]"
output_ns = [0.0, 2.0]

# Functional pins keep their budgets in shift mode, where they still
# connect to the PHYs and the APB master
[[timing.port]]
name = "dp*"
modes = ["shift"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = "ak*"
modes = ["shift"]
input_ns = [0.0, 0.320]

[[timing.port]]
name = "lk*"
modes = ["shift"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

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
lib = { slow = "build/rrb_port/views/rrb_port_SS.lib", typical = "build/rrb_port/views/rrb_port_TT.lib", fast = "build/rrb_port/views/rrb_port_FF.lib" }
