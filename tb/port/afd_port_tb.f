+incdir+tb/port
rtl/afd_pkg.sv
rtl/afd_clock_gate.sv
rtl/afd_sram_256x64.sv
rtl/afd_port_age.sv
rtl/afd_port_config.sv
rtl/afd_port_divider.sv
rtl/afd_port_hash.sv
rtl/afd_port_intake.sv
rtl/afd_port_lookup.sv
rtl/afd_port_queues.sv
rtl/afd_port_scrub.sv
rtl/afd_port_sweep.sv
rtl/afd_port_table.sv
rtl/afd_port_update.sv
rtl/afd_port_verdict.sv
rtl/afd_port.sv
tb/models/fakeram_256x64.sv
model/afd_model.sv
tb/port/afd_port_model.sv
tb/port/afd_port_tb.sv
