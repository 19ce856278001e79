include = "signoff/afd_port.limits.toml"
design = "designs/afd_port.json"

[files]
synth = "build/afd_port/synth/afd_port.v"
def = "build/afd_port/final.def"
gds = "build/afd_port/final.gds"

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
sdc = ["constraints/afd_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/afd_port.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[allow]]
what = "unread_input"
names = ["cfg_wdata"]
reason = "every port register is read-only, so the write data is never read"

# The rtl check finds the divider's stage arrays (valid, candidate and protocol_error, element 0 a
# continuous assign) different from the RTL, although synthesis keeps their names.
[[retimed]]
registers = ["u_divider.*"]
reason = "the equivalence check of the synthesized netlist against the RTL (make equiv-afd_port, registers free) proves the divider equal, and equiv proves the final netlist equal to the synthesized one"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; the RTL ties scan_out low"
