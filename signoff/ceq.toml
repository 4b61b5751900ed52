include = "signoff/ceq.limits.toml"
design = "design.json"
# every tool gets four times its usual time at the top
patience = 4

[files]
synth = "build/ceq/synth/ceq.v"
odb = "build/ceq/final/ceq.odb"
gds = "build/ceq/final/ceq.gds"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeregfile_128x64"
model = ["views/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "ceq_port"
lef = "build/ceq_port/views/ceq_port.lef"
gds = "build/ceq_port/final/ceq_port.gds"
lib = { slow = "build/ceq_port/views/ceq_port_SS.lib", typical = "build/ceq_port/views/ceq_port_TT.lib", fast = "build/ceq_port/views/ceq_port_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/ceq.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/ceq.sdc"]
vars = { MODE = "shift" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL leaves scan_in unread and ties scan_out low"

# crossings of the top (Specification, sections Clocks and resets and
# Register port): two resets, the register port's handshake in both
# directions, and the data that each side holds while the other samples it
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
reason = "asynchronous reset inputs; each enters a two-flop synchroniser of its own clock (u_reset.u_core_sync, u_reset.u_reg_sync), whose output alone resets the logic"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
reason = "the register port's request, a level in reg_clk held until the acknowledge returns, enters clk through u_reg_port.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["core_ack"]
reason = "the core's acknowledge, a flop in clk held until the request falls, enters reg_clk through u_reg_port.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["request_we", "request_address", "request_wdata"]
reason = "request fields, loaded in reg_clk only when a request starts and held until it is acknowledged; the core takes them on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["core_rdata"]
reason = "read data, held in clk while the acknowledge is high; reg_rdata takes it on the synchronised acknowledge"

# budgets of the scan and test ports, and of every port in the shift mode,
# which the locked limits leave to the project
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# the scan ports carry no data in the functional mode
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name = ["test_mode", "scan_en"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.48]
output_ns = [0.0, 0.54]

[[timing.port]]
name = "eg*"
modes = ["shift"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
