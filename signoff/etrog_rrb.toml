include = "signoff/etrog_rrb.limits.toml"
design = "designs/etrog_rrb.json"
patience = 4

[vars]
top_odb = "build/etrog_rrb/final.odb"

[files]
synth = "build/etrog_rrb/1_synth.v"
odb = "$top_odb"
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

# Clock-domain crossings between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge"]
reason = "four-phase APB request and acknowledge, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.stage_first"]
reason = "asynchronous core reset pin, synchronised in clk before the reset pipeline"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.u_apb_sync.stage_first"]
reason = "asynchronous APB reset pin, synchronised in pclk"

[[crossing]]
scheme = "reset"
from = ["logic_rst_n"]
reason = "the core domain's reset state, synchronised into pclk so that the bridge answers pslverr during a core reset"

[[crossing]]
scheme = "qualified"
from = ["request_address", "request_write", "request_data"]
reason = "held in the APB bridge from before the request rises until the acknowledge is seen, and taken on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["response_data", "response_error"]
reason = "held in the core side while the acknowledge is high, and taken by the bridge on the synchronised acknowledge"

# Structure
[[allow]]
what = "unread_input"
names = ["ak_data[8]", "ak_data[9]", "ak_data[10]", "ak_data[11]", "ak_data[12]", "ak_data[13]", "ak_data[14]"]
reason = "reserved bits of the acknowledge word, ignored by the interface"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "registers are word addressed, so the byte offset is ignored"

[[allow]]
what = "unread_input"
names = ["pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no writable register has bits above 15"

[[allow]]
what = "constant_output"
names = ["prdata[29]", "prdata[31]"]
reason = "no register defines these bits except ID, where both are 0"
