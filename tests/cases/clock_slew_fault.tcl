# The clock buffer of one register file swapped for a BUFx2, which takes both of its clock
# pins far over the limit. The first pin is printed as the report lists it, so that make can find it.
set memory [lindex [get_cells -filter "ref_name == fakeregfile_64x64" *] 0]
set pin [lindex [get_pins -of_objects $memory -filter is_clock] 0]
set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
replace_cell [get_cells -of_objects $driver] BUFx2_ASAP7_75t_L
puts "CASE [get_full_name $pin]"
