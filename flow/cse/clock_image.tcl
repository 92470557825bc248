# Picture of the cse top with its clock tree (openroad -gui, offscreen)

read_db $::env(CSE_IMAGE_ODB)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
if {[info exists ::env(CSE_IMAGE_LAYERS)]} {
  foreach layer $::env(CSE_IMAGE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
}

# Trunk and register tree
# The trunk's nets and buffers are shown in one colour, the register tree
# that the tree builder grew below trunk_registers in another.
set trunk_nets {}
set tree_nets {}
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[string match trunk_* $name] || $name eq "clk"} {
    lappend trunk_nets $name
  } elseif {[string match clknet_* $name]} {
    lappend tree_nets $name
  }
}
foreach name $tree_nets {
  select -type Net -name $name -highlight 2
}
foreach name $trunk_nets {
  select -type Net -name $name -highlight 0
}
select -type Inst -name trunk_* -highlight 0

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 1400.0}]
save_image -area $area -resolution $resolution $::env(CSE_IMAGE)
