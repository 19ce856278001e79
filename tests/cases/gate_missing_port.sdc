source constraints/afd_port.func.sdc

# in_priority is no port of the partition, and in_spare* matches none beside in_valid
set_input_delay 100 -clock clk [get_ports in_priority]
set_input_delay 100 -clock clk [get_ports {in_valid in_spare*}]
