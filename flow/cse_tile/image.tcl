# Picture of cse_tile from one database (openroad -gui, offscreen)
# Only the eight points are drawn, each in its own colour, so that the tile's layout can be seen.
# The instance names hold escaped brackets, which the pattern matches with '?'.
read_db $::env(CSE_TILE_IMAGE_ODB)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
if {[info exists ::env(CSE_TILE_IMAGE_ROUTED)] && $::env(CSE_TILE_IMAGE_ROUTED)} {
    foreach layer {M2 M3 M4 M5 M6} {
        gui::set_display_controls "Layers/$layer" visible true
    }
}

for {set point 0} {$point < 8} {incr point} {
    select -type Inst -name "g_point??$point??.u_point/*" -highlight $point
}

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
set resolution [expr {[ord::dbu_to_microns [$die dx]] / 560.0}]
save_image -area $area -resolution $resolution $::env(CSE_TILE_IMAGE)
