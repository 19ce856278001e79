include = "signoff/afd_fair.limits.toml"
design = "designs/afd_fair.json"

[files]
synth = "build/afd_fair/synth/afd_fair.v"
def = "build/afd_fair/final.def"
gds = "build/afd_fair/final.gds"

# PORT BUDGETS
# Inputs and outputs each take 0.55 of the period, and inputs may come 40 ps early.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [-0.04, 0.462]
output_ns = [0.0, 0.462]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.04, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/afd_fair.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afd_fair.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# for the top's bench, which runs this partition where it stands
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# DEPTH ARRAY
# The bench drives afd_top, so the top's RTL is listed.
[[extra_bench]]
top = "depth_tb"
files = [
  "rtl/afd_sync.sv",
  "rtl/afd_reset_sync.sv",
  "rtl/afd_sram_256x64.sv",
  "rtl/afd_port_age.sv",
  "rtl/afd_port_config.sv",
  "rtl/afd_port_divider.sv",
  "rtl/afd_port_hash.sv",
  "rtl/afd_port_intake.sv",
  "rtl/afd_port_lookup.sv",
  "rtl/afd_port_queues.sv",
  "rtl/afd_port_scrub.sv",
  "rtl/afd_port_sweep.sv",
  "rtl/afd_port_table.sv",
  "rtl/afd_port_update.sv",
  "rtl/afd_port_verdict.sv",
  "rtl/afd_port.sv",
  "rtl/afd_top_broadcast.sv",
  "rtl/afd_top_crossing_core.sv",
  "rtl/afd_top_crossing_mgmt.sv",
  "rtl/afd_top_depth.sv",
  "rtl/afd_top_epoch.sv",
  "rtl/afd_top_intake.sv",
  "rtl/afd_top_registers.sv",
  "rtl/afd_top_verdict.sv",
  "rtl/afd_top.sv",
  "tests/depth/depth_tb.sv",
]
plusargs = ["+test=lanes"]

[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no fair-share register is wider than 24 bits, so the top byte of the write data is never read"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; the RTL ties scan_out low"
