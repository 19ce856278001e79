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

# POWER
# Bump feed points, written by flow/afd_top/bumps.tcl from the grid: each rail's bumps on a 50 um
# grid, VSS half a pitch off VDD both ways, each bump modelled as the points where its net's M9 straps
# cross its 16 um landing pad.
[power]
# Partition power until their own runs pass: afd_port as its last run measured it, SRAMs included;
# afd_fair scaled from that by cell area, with its register file. Both are estimates.
macro_mw.afd_port = 35.4
macro_mw.afd_fair = 12.0
sources.VDD = [["M9", 24.080, 18.000], ["M9", 24.080, 21.500], ["M9", 24.080, 25.000], ["M9", 24.080, 28.500], ["M9", 24.080, 32.000], ["M9", 24.080, 68.000], ["M9", 24.080, 71.500], ["M9", 24.080, 75.000], ["M9", 24.080, 78.500], ["M9", 24.080, 82.000], ["M9", 24.080, 118.000], ["M9", 24.080, 121.500], ["M9", 24.080, 125.000], ["M9", 24.080, 128.500], ["M9", 24.080, 132.000], ["M9", 24.080, 168.000], ["M9", 24.080, 171.500], ["M9", 24.080, 175.000], ["M9", 24.080, 178.500], ["M9", 24.080, 182.000], ["M9", 24.080, 218.000], ["M9", 24.080, 221.500], ["M9", 24.080, 225.000], ["M9", 24.080, 228.500], ["M9", 24.080, 232.000], ["M9", 74.080, 18.000], ["M9", 74.080, 21.500], ["M9", 74.080, 25.000], ["M9", 74.080, 28.500], ["M9", 74.080, 32.000], ["M9", 74.080, 68.000], ["M9", 74.080, 71.500], ["M9", 74.080, 75.000], ["M9", 74.080, 78.500], ["M9", 74.080, 82.000], ["M9", 74.080, 118.000], ["M9", 74.080, 121.500], ["M9", 74.080, 125.000], ["M9", 74.080, 128.500], ["M9", 74.080, 132.000], ["M9", 74.080, 168.000], ["M9", 74.080, 171.500], ["M9", 74.080, 175.000], ["M9", 74.080, 178.500], ["M9", 74.080, 182.000], ["M9", 74.080, 218.000], ["M9", 74.080, 221.500], ["M9", 74.080, 225.000], ["M9", 74.080, 228.500], ["M9", 74.080, 232.000], ["M9", 124.080, 18.000], ["M9", 124.080, 21.500], ["M9", 124.080, 25.000], ["M9", 124.080, 28.500], ["M9", 124.080, 32.000], ["M9", 124.080, 68.000], ["M9", 124.080, 71.500], ["M9", 124.080, 75.000], ["M9", 124.080, 78.500], ["M9", 124.080, 82.000], ["M9", 124.080, 118.000], ["M9", 124.080, 121.500], ["M9", 124.080, 125.000], ["M9", 124.080, 128.500], ["M9", 124.080, 132.000], ["M9", 124.080, 168.000], ["M9", 124.080, 171.500], ["M9", 124.080, 175.000], ["M9", 124.080, 178.500], ["M9", 124.080, 182.000], ["M9", 124.080, 218.000], ["M9", 124.080, 221.500], ["M9", 124.080, 225.000], ["M9", 124.080, 228.500], ["M9", 124.080, 232.000], ["M9", 174.080, 18.000], ["M9", 174.080, 21.500], ["M9", 174.080, 25.000], ["M9", 174.080, 28.500], ["M9", 174.080, 32.000], ["M9", 174.080, 68.000], ["M9", 174.080, 71.500], ["M9", 174.080, 75.000], ["M9", 174.080, 78.500], ["M9", 174.080, 82.000], ["M9", 174.080, 118.000], ["M9", 174.080, 121.500], ["M9", 174.080, 125.000], ["M9", 174.080, 128.500], ["M9", 174.080, 132.000], ["M9", 174.080, 168.000], ["M9", 174.080, 171.500], ["M9", 174.080, 175.000], ["M9", 174.080, 178.500], ["M9", 174.080, 182.000], ["M9", 174.080, 218.000], ["M9", 174.080, 221.500], ["M9", 174.080, 225.000], ["M9", 174.080, 228.500], ["M9", 174.080, 232.000], ["M9", 224.080, 18.000], ["M9", 224.080, 21.500], ["M9", 224.080, 25.000], ["M9", 224.080, 28.500], ["M9", 224.080, 32.000], ["M9", 224.080, 68.000], ["M9", 224.080, 71.500], ["M9", 224.080, 75.000], ["M9", 224.080, 78.500], ["M9", 224.080, 82.000], ["M9", 224.080, 118.000], ["M9", 224.080, 121.500], ["M9", 224.080, 125.000], ["M9", 224.080, 128.500], ["M9", 224.080, 132.000], ["M9", 224.080, 168.000], ["M9", 224.080, 171.500], ["M9", 224.080, 175.000], ["M9", 224.080, 178.500], ["M9", 224.080, 182.000], ["M9", 224.080, 218.000], ["M9", 224.080, 221.500], ["M9", 224.080, 225.000], ["M9", 224.080, 228.500], ["M9", 224.080, 232.000]]
sources.VSS = [["M9", 57.280, 43.000], ["M9", 57.280, 46.500], ["M9", 57.280, 50.000], ["M9", 57.280, 53.500], ["M9", 57.280, 57.000], ["M9", 47.280, 43.000], ["M9", 47.280, 46.500], ["M9", 47.280, 50.000], ["M9", 47.280, 53.500], ["M9", 47.280, 57.000], ["M9", 57.280, 93.000], ["M9", 57.280, 96.500], ["M9", 57.280, 100.000], ["M9", 57.280, 103.500], ["M9", 57.280, 107.000], ["M9", 47.280, 93.000], ["M9", 47.280, 96.500], ["M9", 47.280, 100.000], ["M9", 47.280, 103.500], ["M9", 47.280, 107.000], ["M9", 57.280, 143.000], ["M9", 57.280, 146.500], ["M9", 57.280, 150.000], ["M9", 57.280, 153.500], ["M9", 57.280, 157.000], ["M9", 47.280, 143.000], ["M9", 47.280, 146.500], ["M9", 47.280, 150.000], ["M9", 47.280, 153.500], ["M9", 47.280, 157.000], ["M9", 57.280, 193.000], ["M9", 57.280, 196.500], ["M9", 57.280, 200.000], ["M9", 57.280, 203.500], ["M9", 57.280, 207.000], ["M9", 47.280, 193.000], ["M9", 47.280, 196.500], ["M9", 47.280, 200.000], ["M9", 47.280, 203.500], ["M9", 47.280, 207.000], ["M9", 107.280, 43.000], ["M9", 107.280, 46.500], ["M9", 107.280, 50.000], ["M9", 107.280, 53.500], ["M9", 107.280, 57.000], ["M9", 97.280, 43.000], ["M9", 97.280, 46.500], ["M9", 97.280, 50.000], ["M9", 97.280, 53.500], ["M9", 97.280, 57.000], ["M9", 107.280, 93.000], ["M9", 107.280, 96.500], ["M9", 107.280, 100.000], ["M9", 107.280, 103.500], ["M9", 107.280, 107.000], ["M9", 97.280, 93.000], ["M9", 97.280, 96.500], ["M9", 97.280, 100.000], ["M9", 97.280, 103.500], ["M9", 97.280, 107.000], ["M9", 107.280, 143.000], ["M9", 107.280, 146.500], ["M9", 107.280, 150.000], ["M9", 107.280, 153.500], ["M9", 107.280, 157.000], ["M9", 97.280, 143.000], ["M9", 97.280, 146.500], ["M9", 97.280, 150.000], ["M9", 97.280, 153.500], ["M9", 97.280, 157.000], ["M9", 107.280, 193.000], ["M9", 107.280, 196.500], ["M9", 107.280, 200.000], ["M9", 107.280, 203.500], ["M9", 107.280, 207.000], ["M9", 97.280, 193.000], ["M9", 97.280, 196.500], ["M9", 97.280, 200.000], ["M9", 97.280, 203.500], ["M9", 97.280, 207.000], ["M9", 157.280, 43.000], ["M9", 157.280, 46.500], ["M9", 157.280, 50.000], ["M9", 157.280, 53.500], ["M9", 157.280, 57.000], ["M9", 147.280, 43.000], ["M9", 147.280, 46.500], ["M9", 147.280, 50.000], ["M9", 147.280, 53.500], ["M9", 147.280, 57.000], ["M9", 157.280, 93.000], ["M9", 157.280, 96.500], ["M9", 157.280, 100.000], ["M9", 157.280, 103.500], ["M9", 157.280, 107.000], ["M9", 147.280, 93.000], ["M9", 147.280, 96.500], ["M9", 147.280, 100.000], ["M9", 147.280, 103.500], ["M9", 147.280, 107.000], ["M9", 157.280, 143.000], ["M9", 157.280, 146.500], ["M9", 157.280, 150.000], ["M9", 157.280, 153.500], ["M9", 157.280, 157.000], ["M9", 147.280, 143.000], ["M9", 147.280, 146.500], ["M9", 147.280, 150.000], ["M9", 147.280, 153.500], ["M9", 147.280, 157.000], ["M9", 157.280, 193.000], ["M9", 157.280, 196.500], ["M9", 157.280, 200.000], ["M9", 157.280, 203.500], ["M9", 157.280, 207.000], ["M9", 147.280, 193.000], ["M9", 147.280, 196.500], ["M9", 147.280, 200.000], ["M9", 147.280, 203.500], ["M9", 147.280, 207.000], ["M9", 207.280, 43.000], ["M9", 207.280, 46.500], ["M9", 207.280, 50.000], ["M9", 207.280, 53.500], ["M9", 207.280, 57.000], ["M9", 197.280, 43.000], ["M9", 197.280, 46.500], ["M9", 197.280, 50.000], ["M9", 197.280, 53.500], ["M9", 197.280, 57.000], ["M9", 207.280, 93.000], ["M9", 207.280, 96.500], ["M9", 207.280, 100.000], ["M9", 207.280, 103.500], ["M9", 207.280, 107.000], ["M9", 197.280, 93.000], ["M9", 197.280, 96.500], ["M9", 197.280, 100.000], ["M9", 197.280, 103.500], ["M9", 197.280, 107.000], ["M9", 207.280, 143.000], ["M9", 207.280, 146.500], ["M9", 207.280, 150.000], ["M9", 207.280, 153.500], ["M9", 207.280, 157.000], ["M9", 197.280, 143.000], ["M9", 197.280, 146.500], ["M9", 197.280, 150.000], ["M9", 197.280, 153.500], ["M9", 197.280, 157.000], ["M9", 207.280, 193.000], ["M9", 207.280, 196.500], ["M9", 207.280, 200.000], ["M9", 207.280, 203.500], ["M9", 207.280, 207.000], ["M9", 197.280, 193.000], ["M9", 197.280, 196.500], ["M9", 197.280, 200.000], ["M9", 197.280, 203.500], ["M9", 197.280, 207.000], ["M9", 247.280, 43.000], ["M9", 247.280, 46.500], ["M9", 247.280, 50.000], ["M9", 247.280, 53.500], ["M9", 247.280, 57.000], ["M9", 247.280, 93.000], ["M9", 247.280, 96.500], ["M9", 247.280, 100.000], ["M9", 247.280, 103.500], ["M9", 247.280, 107.000], ["M9", 247.280, 143.000], ["M9", 247.280, 146.500], ["M9", 247.280, 150.000], ["M9", 247.280, 153.500], ["M9", 247.280, 157.000], ["M9", 247.280, 193.000], ["M9", 247.280, 196.500], ["M9", 247.280, 200.000], ["M9", 247.280, 203.500], ["M9", 247.280, 207.000]]
