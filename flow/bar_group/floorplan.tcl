# Bar group floorplan

source flow/lib/floorplan.tcl

# Group the ports along the west edge
# The factor bus arrives from the north end of the spine, so it sits at the north end. The clock
# and reset sit at the middle of the edge, and the test ports at the south end, nearest the
# tester pins on the top's south edge.
constrain_pin_group left 0.84 0.97 {factor_valid factor_addr[*] factor_data[*]}
constrain_pin_group left 0.60 0.82 {stator_valid stator_current[*]}
constrain_pin_group left 0.52 0.56 {step_start clk rst_n}
constrain_pin_group left 0.36 0.50 {coupling_valid coupling_data[*]}
constrain_pin_group left 0.09 0.33 {flux_valid flux_data[*]}
constrain_pin_group left 0.03 0.07 {scan_en scan_mode scan_in[*] scan_out[*]}

# Place the ports on met3
place_pins -hor_layers met3 -ver_layers met2
