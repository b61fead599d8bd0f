# Rotor engine session settings

# Pad the tie cells
# A conb_1 that abuts some cells breaks npc.2, so keep one site free on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Keep the gate signals unbuffered
# gate_in is an analog-style input that goes straight to the macro pins.
set_dont_touch [get_nets gate_in*]
