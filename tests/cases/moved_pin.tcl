# Placed design with clk_core moved to the west edge

read_db build/flow/5_place.odb

# Move clk_core from the south edge beside the keep-out to the west edge
place_pin -pin_name clk_core -layer M4 -location {0 60} -pin_size {0.024 0.024} -force_to_die_boundary

write_db build/flow/moved_pin.odb
