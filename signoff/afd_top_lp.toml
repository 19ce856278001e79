include = "signoff/afd_top_lp.limits.toml"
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
report = "build/signoff/afd_port_lp/report.json"

[[macro]]
name = "afd_fair"
lef = "build/afd_fair/views/afd_fair.lef"
gds = "build/afd_fair/final.gds"
lib = { slow = "build/afd_fair/views/afd_fair_SS.lib", typical = "build/afd_fair/views/afd_fair_TT.lib", fast = "build/afd_fair/views/afd_fair_FF.lib" }
report = "build/signoff/afd_fair_lp/report.json"

# QUOTIENT EDGES
# Draws that meet the quotient in their top two digits on every port, checked against the model.
[[extra_bench]]
top = "divider_tb"
files = ["model/afd_model.sv", "tests/divider/divider_tb.sv"]
plusargs = ["+test=divider"]

# BUSY WAY
# Two flows keep one way busy past its scrubber's wait: an insertion and an update in that stretch, checked
# against the model.
[[extra_bench]]
top = "busy_way_tb"
files = ["model/afd_model.sv", "tests/busy_way/busy_way_tb.sv"]
plusargs = ["+test=insert", "+test=update"]

# SET AGES
# Lookups that take turns in one group of 16 sets, and flows across the first two age-period starts at the
# shortest epoch, on every port, checked against the model.
[[extra_bench]]
top = "ages_tb"
files = ["model/afd_model.sv", "tests/ages/ages_tb.sv"]
plusargs = ["+test=group", "+test=period"]

# REGISTER TABLE
# Every register's reset value and the unmapped addresses, read at the register port after reset and compared
# with the register tables of the interface document, kept in the bench apart from the design's package.
[[extra_bench]]
top = "register_table_tb"
files = ["tests/register_table/register_table_tb.sv"]
plusargs = ["+test=reset"]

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
hold = { scan_en = 0, "u_port*/scan_in*" = 0, "u_fair/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and the RTL ties scan_out and the partitions' scan_in low. A partition reads scan_in only at the scan input of the first flop of each chain, which that flop's scan mux selects only while scan_en is high. With scan_en held low here, a stitched scan_in reaches no register, so holding it low hides nothing"

# POWER
# Bump feed points, written by flow/afd_top/bumps.tcl from the grid: each rail's bumps on a 50 um
# grid, VSS half a pitch off VDD both ways, each bump modelled as the points where its net's M9 straps
# cross its 16 um landing pad.
[power]
# Each partition copy counts with the power of its own sign-off run.
sources.VDD = [["M9", 31.080, 18.000], ["M9", 31.080, 21.500], ["M9", 31.080, 25.000], ["M9", 31.080, 28.500], ["M9", 31.080, 32.000], ["M9", 25.680, 18.000], ["M9", 25.680, 21.500], ["M9", 25.680, 25.000], ["M9", 25.680, 28.500], ["M9", 25.680, 32.000], ["M9", 20.280, 18.000], ["M9", 20.280, 21.500], ["M9", 20.280, 25.000], ["M9", 20.280, 28.500], ["M9", 20.280, 32.000], ["M9", 31.080, 68.000], ["M9", 31.080, 71.500], ["M9", 31.080, 75.000], ["M9", 31.080, 78.500], ["M9", 31.080, 82.000], ["M9", 25.680, 68.000], ["M9", 25.680, 71.500], ["M9", 25.680, 75.000], ["M9", 25.680, 78.500], ["M9", 25.680, 82.000], ["M9", 20.280, 68.000], ["M9", 20.280, 71.500], ["M9", 20.280, 75.000], ["M9", 20.280, 78.500], ["M9", 20.280, 82.000], ["M9", 31.080, 118.000], ["M9", 31.080, 121.500], ["M9", 31.080, 125.000], ["M9", 31.080, 128.500], ["M9", 31.080, 132.000], ["M9", 25.680, 118.000], ["M9", 25.680, 121.500], ["M9", 25.680, 125.000], ["M9", 25.680, 128.500], ["M9", 25.680, 132.000], ["M9", 20.280, 118.000], ["M9", 20.280, 121.500], ["M9", 20.280, 125.000], ["M9", 20.280, 128.500], ["M9", 20.280, 132.000], ["M9", 31.080, 168.000], ["M9", 31.080, 171.500], ["M9", 31.080, 175.000], ["M9", 31.080, 178.500], ["M9", 31.080, 182.000], ["M9", 25.680, 168.000], ["M9", 25.680, 171.500], ["M9", 25.680, 175.000], ["M9", 25.680, 178.500], ["M9", 25.680, 182.000], ["M9", 20.280, 168.000], ["M9", 20.280, 171.500], ["M9", 20.280, 175.000], ["M9", 20.280, 178.500], ["M9", 20.280, 182.000], ["M9", 31.080, 218.000], ["M9", 31.080, 221.500], ["M9", 31.080, 225.000], ["M9", 31.080, 228.500], ["M9", 31.080, 232.000], ["M9", 25.680, 218.000], ["M9", 25.680, 221.500], ["M9", 25.680, 225.000], ["M9", 25.680, 228.500], ["M9", 25.680, 232.000], ["M9", 20.280, 218.000], ["M9", 20.280, 221.500], ["M9", 20.280, 225.000], ["M9", 20.280, 228.500], ["M9", 20.280, 232.000], ["M9", 79.680, 18.000], ["M9", 79.680, 21.500], ["M9", 79.680, 25.000], ["M9", 79.680, 28.500], ["M9", 79.680, 32.000], ["M9", 74.280, 18.000], ["M9", 74.280, 21.500], ["M9", 74.280, 25.000], ["M9", 74.280, 28.500], ["M9", 74.280, 32.000], ["M9", 68.880, 18.000], ["M9", 68.880, 21.500], ["M9", 68.880, 25.000], ["M9", 68.880, 28.500], ["M9", 68.880, 32.000], ["M9", 79.680, 68.000], ["M9", 79.680, 71.500], ["M9", 79.680, 75.000], ["M9", 79.680, 78.500], ["M9", 79.680, 82.000], ["M9", 74.280, 68.000], ["M9", 74.280, 71.500], ["M9", 74.280, 75.000], ["M9", 74.280, 78.500], ["M9", 74.280, 82.000], ["M9", 68.880, 68.000], ["M9", 68.880, 71.500], ["M9", 68.880, 75.000], ["M9", 68.880, 78.500], ["M9", 68.880, 82.000], ["M9", 79.680, 118.000], ["M9", 79.680, 121.500], ["M9", 79.680, 125.000], ["M9", 79.680, 128.500], ["M9", 79.680, 132.000], ["M9", 74.280, 118.000], ["M9", 74.280, 121.500], ["M9", 74.280, 125.000], ["M9", 74.280, 128.500], ["M9", 74.280, 132.000], ["M9", 68.880, 118.000], ["M9", 68.880, 121.500], ["M9", 68.880, 125.000], ["M9", 68.880, 128.500], ["M9", 68.880, 132.000], ["M9", 79.680, 168.000], ["M9", 79.680, 171.500], ["M9", 79.680, 175.000], ["M9", 79.680, 178.500], ["M9", 79.680, 182.000], ["M9", 74.280, 168.000], ["M9", 74.280, 171.500], ["M9", 74.280, 175.000], ["M9", 74.280, 178.500], ["M9", 74.280, 182.000], ["M9", 68.880, 168.000], ["M9", 68.880, 171.500], ["M9", 68.880, 175.000], ["M9", 68.880, 178.500], ["M9", 68.880, 182.000], ["M9", 79.680, 218.000], ["M9", 79.680, 221.500], ["M9", 79.680, 225.000], ["M9", 79.680, 228.500], ["M9", 79.680, 232.000], ["M9", 74.280, 218.000], ["M9", 74.280, 221.500], ["M9", 74.280, 225.000], ["M9", 74.280, 228.500], ["M9", 74.280, 232.000], ["M9", 68.880, 218.000], ["M9", 68.880, 221.500], ["M9", 68.880, 225.000], ["M9", 68.880, 228.500], ["M9", 68.880, 232.000], ["M9", 128.280, 18.000], ["M9", 128.280, 21.500], ["M9", 128.280, 25.000], ["M9", 128.280, 28.500], ["M9", 128.280, 32.000], ["M9", 122.880, 18.000], ["M9", 122.880, 21.500], ["M9", 122.880, 25.000], ["M9", 122.880, 28.500], ["M9", 122.880, 32.000], ["M9", 117.480, 18.000], ["M9", 117.480, 21.500], ["M9", 117.480, 25.000], ["M9", 117.480, 28.500], ["M9", 117.480, 32.000], ["M9", 128.280, 68.000], ["M9", 128.280, 71.500], ["M9", 128.280, 75.000], ["M9", 128.280, 78.500], ["M9", 128.280, 82.000], ["M9", 122.880, 68.000], ["M9", 122.880, 71.500], ["M9", 122.880, 75.000], ["M9", 122.880, 78.500], ["M9", 122.880, 82.000], ["M9", 117.480, 68.000], ["M9", 117.480, 71.500], ["M9", 117.480, 75.000], ["M9", 117.480, 78.500], ["M9", 117.480, 82.000], ["M9", 128.280, 118.000], ["M9", 128.280, 121.500], ["M9", 128.280, 125.000], ["M9", 128.280, 128.500], ["M9", 128.280, 132.000], ["M9", 122.880, 118.000], ["M9", 122.880, 121.500], ["M9", 122.880, 125.000], ["M9", 122.880, 128.500], ["M9", 122.880, 132.000], ["M9", 117.480, 118.000], ["M9", 117.480, 121.500], ["M9", 117.480, 125.000], ["M9", 117.480, 128.500], ["M9", 117.480, 132.000], ["M9", 128.280, 168.000], ["M9", 128.280, 171.500], ["M9", 128.280, 175.000], ["M9", 128.280, 178.500], ["M9", 128.280, 182.000], ["M9", 122.880, 168.000], ["M9", 122.880, 171.500], ["M9", 122.880, 175.000], ["M9", 122.880, 178.500], ["M9", 122.880, 182.000], ["M9", 117.480, 168.000], ["M9", 117.480, 171.500], ["M9", 117.480, 175.000], ["M9", 117.480, 178.500], ["M9", 117.480, 182.000], ["M9", 128.280, 218.000], ["M9", 128.280, 221.500], ["M9", 128.280, 225.000], ["M9", 128.280, 228.500], ["M9", 128.280, 232.000], ["M9", 122.880, 218.000], ["M9", 122.880, 221.500], ["M9", 122.880, 225.000], ["M9", 122.880, 228.500], ["M9", 122.880, 232.000], ["M9", 117.480, 218.000], ["M9", 117.480, 221.500], ["M9", 117.480, 225.000], ["M9", 117.480, 228.500], ["M9", 117.480, 232.000], ["M9", 182.280, 18.000], ["M9", 182.280, 21.500], ["M9", 182.280, 25.000], ["M9", 182.280, 28.500], ["M9", 182.280, 32.000], ["M9", 176.880, 18.000], ["M9", 176.880, 21.500], ["M9", 176.880, 25.000], ["M9", 176.880, 28.500], ["M9", 176.880, 32.000], ["M9", 171.480, 18.000], ["M9", 171.480, 21.500], ["M9", 171.480, 25.000], ["M9", 171.480, 28.500], ["M9", 171.480, 32.000], ["M9", 182.280, 68.000], ["M9", 182.280, 71.500], ["M9", 182.280, 75.000], ["M9", 182.280, 78.500], ["M9", 182.280, 82.000], ["M9", 176.880, 68.000], ["M9", 176.880, 71.500], ["M9", 176.880, 75.000], ["M9", 176.880, 78.500], ["M9", 176.880, 82.000], ["M9", 171.480, 68.000], ["M9", 171.480, 71.500], ["M9", 171.480, 75.000], ["M9", 171.480, 78.500], ["M9", 171.480, 82.000], ["M9", 182.280, 118.000], ["M9", 182.280, 121.500], ["M9", 182.280, 125.000], ["M9", 182.280, 128.500], ["M9", 182.280, 132.000], ["M9", 176.880, 118.000], ["M9", 176.880, 121.500], ["M9", 176.880, 125.000], ["M9", 176.880, 128.500], ["M9", 176.880, 132.000], ["M9", 171.480, 118.000], ["M9", 171.480, 121.500], ["M9", 171.480, 125.000], ["M9", 171.480, 128.500], ["M9", 171.480, 132.000], ["M9", 182.280, 168.000], ["M9", 182.280, 171.500], ["M9", 182.280, 175.000], ["M9", 182.280, 178.500], ["M9", 182.280, 182.000], ["M9", 176.880, 168.000], ["M9", 176.880, 171.500], ["M9", 176.880, 175.000], ["M9", 176.880, 178.500], ["M9", 176.880, 182.000], ["M9", 171.480, 168.000], ["M9", 171.480, 171.500], ["M9", 171.480, 175.000], ["M9", 171.480, 178.500], ["M9", 171.480, 182.000], ["M9", 182.280, 218.000], ["M9", 182.280, 221.500], ["M9", 182.280, 225.000], ["M9", 182.280, 228.500], ["M9", 182.280, 232.000], ["M9", 176.880, 218.000], ["M9", 176.880, 221.500], ["M9", 176.880, 225.000], ["M9", 176.880, 228.500], ["M9", 176.880, 232.000], ["M9", 171.480, 218.000], ["M9", 171.480, 221.500], ["M9", 171.480, 225.000], ["M9", 171.480, 228.500], ["M9", 171.480, 232.000], ["M9", 230.880, 18.000], ["M9", 230.880, 21.500], ["M9", 230.880, 25.000], ["M9", 230.880, 28.500], ["M9", 230.880, 32.000], ["M9", 225.480, 18.000], ["M9", 225.480, 21.500], ["M9", 225.480, 25.000], ["M9", 225.480, 28.500], ["M9", 225.480, 32.000], ["M9", 220.080, 18.000], ["M9", 220.080, 21.500], ["M9", 220.080, 25.000], ["M9", 220.080, 28.500], ["M9", 220.080, 32.000], ["M9", 230.880, 68.000], ["M9", 230.880, 71.500], ["M9", 230.880, 75.000], ["M9", 230.880, 78.500], ["M9", 230.880, 82.000], ["M9", 225.480, 68.000], ["M9", 225.480, 71.500], ["M9", 225.480, 75.000], ["M9", 225.480, 78.500], ["M9", 225.480, 82.000], ["M9", 220.080, 68.000], ["M9", 220.080, 71.500], ["M9", 220.080, 75.000], ["M9", 220.080, 78.500], ["M9", 220.080, 82.000], ["M9", 230.880, 118.000], ["M9", 230.880, 121.500], ["M9", 230.880, 125.000], ["M9", 230.880, 128.500], ["M9", 230.880, 132.000], ["M9", 225.480, 118.000], ["M9", 225.480, 121.500], ["M9", 225.480, 125.000], ["M9", 225.480, 128.500], ["M9", 225.480, 132.000], ["M9", 220.080, 118.000], ["M9", 220.080, 121.500], ["M9", 220.080, 125.000], ["M9", 220.080, 128.500], ["M9", 220.080, 132.000], ["M9", 230.880, 168.000], ["M9", 230.880, 171.500], ["M9", 230.880, 175.000], ["M9", 230.880, 178.500], ["M9", 230.880, 182.000], ["M9", 225.480, 168.000], ["M9", 225.480, 171.500], ["M9", 225.480, 175.000], ["M9", 225.480, 178.500], ["M9", 225.480, 182.000], ["M9", 220.080, 168.000], ["M9", 220.080, 171.500], ["M9", 220.080, 175.000], ["M9", 220.080, 178.500], ["M9", 220.080, 182.000], ["M9", 230.880, 218.000], ["M9", 230.880, 221.500], ["M9", 230.880, 225.000], ["M9", 230.880, 228.500], ["M9", 230.880, 232.000], ["M9", 225.480, 218.000], ["M9", 225.480, 221.500], ["M9", 225.480, 225.000], ["M9", 225.480, 228.500], ["M9", 225.480, 232.000], ["M9", 220.080, 218.000], ["M9", 220.080, 221.500], ["M9", 220.080, 225.000], ["M9", 220.080, 228.500], ["M9", 220.080, 232.000]]
sources.VSS = [["M9", 55.280, 43.000], ["M9", 55.280, 46.500], ["M9", 55.280, 50.000], ["M9", 55.280, 53.500], ["M9", 55.280, 57.000], ["M9", 49.880, 43.000], ["M9", 49.880, 46.500], ["M9", 49.880, 50.000], ["M9", 49.880, 53.500], ["M9", 49.880, 57.000], ["M9", 44.480, 43.000], ["M9", 44.480, 46.500], ["M9", 44.480, 50.000], ["M9", 44.480, 53.500], ["M9", 44.480, 57.000], ["M9", 55.280, 93.000], ["M9", 55.280, 96.500], ["M9", 55.280, 100.000], ["M9", 55.280, 103.500], ["M9", 55.280, 107.000], ["M9", 49.880, 93.000], ["M9", 49.880, 96.500], ["M9", 49.880, 100.000], ["M9", 49.880, 103.500], ["M9", 49.880, 107.000], ["M9", 44.480, 93.000], ["M9", 44.480, 96.500], ["M9", 44.480, 100.000], ["M9", 44.480, 103.500], ["M9", 44.480, 107.000], ["M9", 55.280, 143.000], ["M9", 55.280, 146.500], ["M9", 55.280, 150.000], ["M9", 55.280, 153.500], ["M9", 55.280, 157.000], ["M9", 49.880, 143.000], ["M9", 49.880, 146.500], ["M9", 49.880, 150.000], ["M9", 49.880, 153.500], ["M9", 49.880, 157.000], ["M9", 44.480, 143.000], ["M9", 44.480, 146.500], ["M9", 44.480, 150.000], ["M9", 44.480, 153.500], ["M9", 44.480, 157.000], ["M9", 55.280, 193.000], ["M9", 55.280, 196.500], ["M9", 55.280, 200.000], ["M9", 55.280, 203.500], ["M9", 55.280, 207.000], ["M9", 49.880, 193.000], ["M9", 49.880, 196.500], ["M9", 49.880, 200.000], ["M9", 49.880, 203.500], ["M9", 49.880, 207.000], ["M9", 44.480, 193.000], ["M9", 44.480, 196.500], ["M9", 44.480, 200.000], ["M9", 44.480, 203.500], ["M9", 44.480, 207.000], ["M9", 55.280, 243.000], ["M9", 55.280, 246.500], ["M9", 49.880, 243.000], ["M9", 49.880, 246.500], ["M9", 44.480, 243.000], ["M9", 44.480, 246.500], ["M9", 103.880, 43.000], ["M9", 103.880, 46.500], ["M9", 103.880, 50.000], ["M9", 103.880, 53.500], ["M9", 103.880, 57.000], ["M9", 98.480, 43.000], ["M9", 98.480, 46.500], ["M9", 98.480, 50.000], ["M9", 98.480, 53.500], ["M9", 98.480, 57.000], ["M9", 93.080, 43.000], ["M9", 93.080, 46.500], ["M9", 93.080, 50.000], ["M9", 93.080, 53.500], ["M9", 93.080, 57.000], ["M9", 103.880, 93.000], ["M9", 103.880, 96.500], ["M9", 103.880, 100.000], ["M9", 103.880, 103.500], ["M9", 103.880, 107.000], ["M9", 98.480, 93.000], ["M9", 98.480, 96.500], ["M9", 98.480, 100.000], ["M9", 98.480, 103.500], ["M9", 98.480, 107.000], ["M9", 93.080, 93.000], ["M9", 93.080, 96.500], ["M9", 93.080, 100.000], ["M9", 93.080, 103.500], ["M9", 93.080, 107.000], ["M9", 103.880, 143.000], ["M9", 103.880, 146.500], ["M9", 103.880, 150.000], ["M9", 103.880, 153.500], ["M9", 103.880, 157.000], ["M9", 98.480, 143.000], ["M9", 98.480, 146.500], ["M9", 98.480, 150.000], ["M9", 98.480, 153.500], ["M9", 98.480, 157.000], ["M9", 93.080, 143.000], ["M9", 93.080, 146.500], ["M9", 93.080, 150.000], ["M9", 93.080, 153.500], ["M9", 93.080, 157.000], ["M9", 103.880, 193.000], ["M9", 103.880, 196.500], ["M9", 103.880, 200.000], ["M9", 103.880, 203.500], ["M9", 103.880, 207.000], ["M9", 98.480, 193.000], ["M9", 98.480, 196.500], ["M9", 98.480, 200.000], ["M9", 98.480, 203.500], ["M9", 98.480, 207.000], ["M9", 93.080, 193.000], ["M9", 93.080, 196.500], ["M9", 93.080, 200.000], ["M9", 93.080, 203.500], ["M9", 93.080, 207.000], ["M9", 103.880, 243.000], ["M9", 103.880, 246.500], ["M9", 98.480, 243.000], ["M9", 98.480, 246.500], ["M9", 93.080, 243.000], ["M9", 93.080, 246.500], ["M9", 157.880, 43.000], ["M9", 157.880, 46.500], ["M9", 157.880, 50.000], ["M9", 157.880, 53.500], ["M9", 157.880, 57.000], ["M9", 152.480, 43.000], ["M9", 152.480, 46.500], ["M9", 152.480, 50.000], ["M9", 152.480, 53.500], ["M9", 152.480, 57.000], ["M9", 147.080, 43.000], ["M9", 147.080, 46.500], ["M9", 147.080, 50.000], ["M9", 147.080, 53.500], ["M9", 147.080, 57.000], ["M9", 157.880, 93.000], ["M9", 157.880, 96.500], ["M9", 157.880, 100.000], ["M9", 157.880, 103.500], ["M9", 157.880, 107.000], ["M9", 152.480, 93.000], ["M9", 152.480, 96.500], ["M9", 152.480, 100.000], ["M9", 152.480, 103.500], ["M9", 152.480, 107.000], ["M9", 147.080, 93.000], ["M9", 147.080, 96.500], ["M9", 147.080, 100.000], ["M9", 147.080, 103.500], ["M9", 147.080, 107.000], ["M9", 157.880, 143.000], ["M9", 157.880, 146.500], ["M9", 157.880, 150.000], ["M9", 157.880, 153.500], ["M9", 157.880, 157.000], ["M9", 152.480, 143.000], ["M9", 152.480, 146.500], ["M9", 152.480, 150.000], ["M9", 152.480, 153.500], ["M9", 152.480, 157.000], ["M9", 147.080, 143.000], ["M9", 147.080, 146.500], ["M9", 147.080, 150.000], ["M9", 147.080, 153.500], ["M9", 147.080, 157.000], ["M9", 157.880, 193.000], ["M9", 157.880, 196.500], ["M9", 157.880, 200.000], ["M9", 157.880, 203.500], ["M9", 157.880, 207.000], ["M9", 152.480, 193.000], ["M9", 152.480, 196.500], ["M9", 152.480, 200.000], ["M9", 152.480, 203.500], ["M9", 152.480, 207.000], ["M9", 147.080, 193.000], ["M9", 147.080, 196.500], ["M9", 147.080, 200.000], ["M9", 147.080, 203.500], ["M9", 147.080, 207.000], ["M9", 157.880, 243.000], ["M9", 157.880, 246.500], ["M9", 152.480, 243.000], ["M9", 152.480, 246.500], ["M9", 147.080, 243.000], ["M9", 147.080, 246.500], ["M9", 206.480, 43.000], ["M9", 206.480, 46.500], ["M9", 206.480, 50.000], ["M9", 206.480, 53.500], ["M9", 206.480, 57.000], ["M9", 201.080, 43.000], ["M9", 201.080, 46.500], ["M9", 201.080, 50.000], ["M9", 201.080, 53.500], ["M9", 201.080, 57.000], ["M9", 195.680, 43.000], ["M9", 195.680, 46.500], ["M9", 195.680, 50.000], ["M9", 195.680, 53.500], ["M9", 195.680, 57.000], ["M9", 206.480, 93.000], ["M9", 206.480, 96.500], ["M9", 206.480, 100.000], ["M9", 206.480, 103.500], ["M9", 206.480, 107.000], ["M9", 201.080, 93.000], ["M9", 201.080, 96.500], ["M9", 201.080, 100.000], ["M9", 201.080, 103.500], ["M9", 201.080, 107.000], ["M9", 195.680, 93.000], ["M9", 195.680, 96.500], ["M9", 195.680, 100.000], ["M9", 195.680, 103.500], ["M9", 195.680, 107.000], ["M9", 206.480, 143.000], ["M9", 206.480, 146.500], ["M9", 206.480, 150.000], ["M9", 206.480, 153.500], ["M9", 206.480, 157.000], ["M9", 201.080, 143.000], ["M9", 201.080, 146.500], ["M9", 201.080, 150.000], ["M9", 201.080, 153.500], ["M9", 201.080, 157.000], ["M9", 195.680, 143.000], ["M9", 195.680, 146.500], ["M9", 195.680, 150.000], ["M9", 195.680, 153.500], ["M9", 195.680, 157.000], ["M9", 206.480, 193.000], ["M9", 206.480, 196.500], ["M9", 206.480, 200.000], ["M9", 206.480, 203.500], ["M9", 206.480, 207.000], ["M9", 201.080, 193.000], ["M9", 201.080, 196.500], ["M9", 201.080, 200.000], ["M9", 201.080, 203.500], ["M9", 201.080, 207.000], ["M9", 195.680, 193.000], ["M9", 195.680, 196.500], ["M9", 195.680, 200.000], ["M9", 195.680, 203.500], ["M9", 195.680, 207.000], ["M9", 206.480, 243.000], ["M9", 206.480, 246.500], ["M9", 201.080, 243.000], ["M9", 201.080, 246.500], ["M9", 195.680, 243.000], ["M9", 195.680, 246.500], ["M9", 255.080, 43.000], ["M9", 255.080, 46.500], ["M9", 255.080, 50.000], ["M9", 255.080, 53.500], ["M9", 255.080, 57.000], ["M9", 249.680, 43.000], ["M9", 249.680, 46.500], ["M9", 249.680, 50.000], ["M9", 249.680, 53.500], ["M9", 249.680, 57.000], ["M9", 244.280, 43.000], ["M9", 244.280, 46.500], ["M9", 244.280, 50.000], ["M9", 244.280, 53.500], ["M9", 244.280, 57.000], ["M9", 255.080, 93.000], ["M9", 255.080, 96.500], ["M9", 255.080, 100.000], ["M9", 255.080, 103.500], ["M9", 255.080, 107.000], ["M9", 249.680, 93.000], ["M9", 249.680, 96.500], ["M9", 249.680, 100.000], ["M9", 249.680, 103.500], ["M9", 249.680, 107.000], ["M9", 244.280, 93.000], ["M9", 244.280, 96.500], ["M9", 244.280, 100.000], ["M9", 244.280, 103.500], ["M9", 244.280, 107.000], ["M9", 255.080, 143.000], ["M9", 255.080, 146.500], ["M9", 255.080, 150.000], ["M9", 255.080, 153.500], ["M9", 255.080, 157.000], ["M9", 249.680, 143.000], ["M9", 249.680, 146.500], ["M9", 249.680, 150.000], ["M9", 249.680, 153.500], ["M9", 249.680, 157.000], ["M9", 244.280, 143.000], ["M9", 244.280, 146.500], ["M9", 244.280, 150.000], ["M9", 244.280, 153.500], ["M9", 244.280, 157.000], ["M9", 255.080, 193.000], ["M9", 255.080, 196.500], ["M9", 255.080, 200.000], ["M9", 255.080, 203.500], ["M9", 255.080, 207.000], ["M9", 249.680, 193.000], ["M9", 249.680, 196.500], ["M9", 249.680, 200.000], ["M9", 249.680, 203.500], ["M9", 249.680, 207.000], ["M9", 244.280, 193.000], ["M9", 244.280, 196.500], ["M9", 244.280, 200.000], ["M9", 244.280, 203.500], ["M9", 244.280, 207.000], ["M9", 255.080, 243.000], ["M9", 255.080, 246.500], ["M9", 249.680, 243.000], ["M9", 249.680, 246.500], ["M9", 244.280, 243.000], ["M9", 244.280, 246.500]]
