include = "signoff/afd_top.limits.toml"
design = "design.json"

[files]
synth = "build/afd_top/synth/afd_top.v"
def = "build/afd_top/final.def"
gds = "build/afd_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/afd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afd_top.shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "afd_port"
lef = "build/afd_port/views/afd_port.lef"
gds = "build/afd_port/final.gds"
lib = { slow = "build/afd_port/views/afd_port_SS.lib", typical = "build/afd_port/views/afd_port_TT.lib", fast = "build/afd_port/views/afd_port_FF.lib" }

[[macro]]
name = "afd_fair"
lef = "build/afd_fair/views/afd_fair.lef"
gds = "build/afd_fair/final.gds"
lib = { slow = "build/afd_fair/views/afd_fair_SS.lib", typical = "build/afd_fair/views/afd_fair_TT.lib", fast = "build/afd_fair/views/afd_fair_FF.lib" }

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_crossing_mgmt.request_level"]
reason = "request level of the register-port handshake, into u_crossing_core.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing_core.acknowledge_level", "u_crossing_core.busy_level"]
reason = "acknowledge and busy levels of the handshake, into u_crossing_mgmt.u_acknowledge_sync and u_busy_sync"

[[crossing]]
scheme = "qualified"
from = ["u_crossing_mgmt.request_write", "u_crossing_mgmt.request_address", "u_crossing_mgmt.request_wdata"]
reason = "held while the request level is up; the core loads them on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_crossing_core.acknowledge_rdata"]
reason = "held while the acknowledge level is up; the management side selects it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "mgmt_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each cleared into its own afd_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n", "mgmt_rst_n"]
modes = ["shift"]
reason = "the reset synchronizers' asynchronous stages stay out of the scan chains, so shift keeps the same structure"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; the RTL ties scan_out low"
