include = "signoff/rrb_port.limits.toml"
design = "designs/rrb_port.json"
patience = 3

# Build folder of the partition; -D port_dir=FOLDER judges a trial build
[vars]
port_dir = "build/rrb_port"

[files]
synth = "$port_dir/synth.v"
odb = "$port_dir/final.odb"
gds = "$port_dir/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rrb_port/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrb_port/shift.sdc"]

# Partition port budgets, derived in the budgets guide from the worst of
# the eight placements; they hold in both modes
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["dp_valid", "dp_data*", "dp_first", "dp_last", "dp_tag*", "dp_die", "dp_ready"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "fb_*"
output_ns = [-0.030, 0.715]

[[timing.port]]
name = ["ar_frames*", "ar_beats*", "ar_unacked"]
output_ns = [-0.040, 0.740]

[[timing.port]]
name = "st_*"
output_ns = [-0.030, 0.665]

[[timing.port]]
name = "scan_out*"
output_ns = [-0.060, 0.650]

[[timing.port]]
name = ["ar_grant", "rp_*"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "cf_*"
input_ns = [0.0, 0.510]

# scan_en changes only between shift and capture cycles at the shift rate,
# so it has half the 10 ns shift cycle, as the APB has at the top
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 5.000]

# Scan hops arrive from the neighbouring partition's last flop, whose clock
# can lead this one's by up to 20 ps
[[timing.port]]
name = "scan_in*"
input_ns = [-0.020, 0.500]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.250]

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
