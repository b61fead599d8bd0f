# Rotor engine, functional test controls

# Hold scan off for sign-off of the functional mode
# The flow reads only the mode constraints, so that hold repair still sees the shift paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
