# Bad case of the flat timing check: the clock reaches u_tile_r1c3 150 ps late
# A latency set on the tile's clk pin would be ignored under a propagated clock, so the wire from
# the top's last clock buffer to the tile's root buffer gets a fixed 150 ps instead.
set tile_clock [get_pins u_tile_r1c3/clk]
set driver [get_pins -of_objects [get_nets -of_objects $tile_clock] -filter "direction == output"]
set roots [get_pins -of_objects [get_nets u_tile_r1c3/clk] -filter "direction == input"]
set_assigned_delay -net -from $driver -to $roots 150
