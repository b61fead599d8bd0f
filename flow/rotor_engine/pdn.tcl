# Rotor engine power grid

# Connect the supplies
# The SRAMs name theirs vccd1 and vssd1. The macro's VDDA and VSSA stay off the core nets.
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VDD -pin_pattern {^VDD$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
add_global_connection -net VSS -pin_pattern {^VSS$}
add_global_connection -net VDDA -inst_pattern {.*gate_capture.*} -pin_pattern {^VDDA$} -power
add_global_connection -net VSSA -inst_pattern {.*gate_capture.*} -pin_pattern {^VSSA$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on met1, straps on met4 (vertical) and met5 (horizontal), supply pins on met5.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Macro grids
# Partitions, SRAMs and the gate-capture digital supply have their pins on met4, which the
# met5 straps join from above.
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0} -halo {2.0 2.0 2.0 2.0} -default -grid_over_boundary
add_pdn_connect -grid macros -layers {met4 met5}
