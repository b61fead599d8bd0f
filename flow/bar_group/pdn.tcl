# Bar group power grid

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on met1, straps on met4
# The met4 straps are the partition's supply pins, which the top joins from met5.
define_pdn_grid -name partition -voltage_domains CORE -pins met4
add_pdn_stripe -grid partition -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid partition -layer met4 -width 1.6 -pitch 40.0 -offset 20.0
add_pdn_connect -grid partition -layers {met1 met4}
