# Hand-off netlists

# Write the routed level's netlist without and with its supply pins
read_db $::env(NETLIST_ODB)
write_verilog $::env(NETLIST_PREFIX).v
write_verilog -include_pwr_gnd $::env(NETLIST_PREFIX)_power.v
