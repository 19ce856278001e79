+incdir+tb
rtl/afd_pkg.sv
rtl/afd_sync.sv
rtl/afd_reset_sync.sv
rtl/afd_clock_gate.sv
rtl/afd_sram_256x64.sv
rtl/afd_rf_64x64.sv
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
rtl/afd_fair_broadcast.sv
rtl/afd_fair_config.sv
rtl/afd_fair_datapath.sv
rtl/afd_fair_depth.sv
rtl/afd_fair_engine.sv
rtl/afd_fair_init.sv
rtl/afd_fair.sv
rtl/afd_top_broadcast.sv
rtl/afd_top_crossing_core.sv
rtl/afd_top_crossing_mgmt.sv
rtl/afd_top_depth.sv
rtl/afd_top_epoch.sv
rtl/afd_top_intake.sv
rtl/afd_top_registers.sv
rtl/afd_top_verdict.sv
rtl/afd_top.sv
tb/models/fakeram_256x64.sv
tb/models/fakeregfile_64x64.sv
model/afd_model.sv
tb/afd_tb.sv
