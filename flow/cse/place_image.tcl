# Placement picture of the cse top, from 3_place.odb (openroad -gui, offscreen)

read_db $::env(CSE_PLACE_ODB)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Layers/M5" visible true

# Head registers and the strip units
# The registers placed under u_tile_r0c0 are shown in red, the units' cells
# in their own colours, so that the strip's data flow can be followed.
set head_registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    lappend head_registers [$inst getName]
  }
}
foreach {unit colour} {u_feeder 0 u_replay 1 u_collector 2 u_streamer 3 u_axis_in 5 u_config 6} {
  select -type Inst -name "$unit/*" -highlight $colour
}
foreach name $head_registers {
  select -type Inst -name $name -highlight 4
}

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 1400.0}]
save_image -area $area -resolution $resolution $::env(CSE_PLACE_IMAGE)
