# Partition port off the west edge

# Move one flux bit to the north edge
set die [[ord::get_db_block] getDieArea]
place_pin -pin_name {flux_data[0]} -layer met2 -pin_size {0.3 1.0} -force_to_die_boundary \
  -location [list 500.0 [ord::dbu_to_microns [$die yMax]]]
