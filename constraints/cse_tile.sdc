# cse_tile timing constraints, in ps and fF

# A mode file read ahead of this one may set ::cse_tile_mode (func or shift). The flow reads
# this file alone, which gives the functional clock with scan_en free, so that repair also
# sees the shift paths.
set clk_period 889
if {[info exists ::cse_tile_mode] && $::cse_tile_mode eq "shift"} {
    set clk_period 5000
}

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Port drive and load
# The timing views are written with ::cse_tile_views set and no driving cell, because
# write_timing_model would add the driver's delay to every arc of the model.
if {![info exists ::cse_tile_views]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
} else {
    # Slow late input edges (the strip drives ft_bcast_south with up to 64 ps at SS) keep setup
    # through the views pessimistic. Early edges stay ideal, which is the safe side for hold.
    set_input_transition -max 30 [all_inputs -no_clocks]
    set_input_transition -max 70 [get_ports ft_bcast_south_*]
}
set_load 5 [all_outputs]

# Budgets count from the mean clock arrival at the tile's registers
source /opt/signoff/sdc.tcl
set reference [at_mean_arrival clk]

# Neighbour tiles
# A neighbour path runs from a register in one tile through its output port, at most 10 um of
# channel and the next tile's input port into a register. Of the 859 ps left after setup
# uncertainty we set aside 25 ps for the channel and 40 ps for the clock skew that the top may
# leave between neighbouring tiles. Each tile is checked on its own half against a budget for
# the other half, and takes the 30 ps uncertainty again, so the input and output maxima must add
# up to at least 859 + 25 + 40 = 924 ps. With 470 ps each, either half gets 389 ps.
# Hold must be met inside the tiles, since no top-level cell may sit on these nets. An output
# may change no sooner than 30 ps after the mean clock edge (-20 ps here plus the 10 ps hold
# uncertainty). An input allows its data to change 10 ps early, so its own path must give the
# register's hold time plus 20 ps. The 30 + 20 ps cover the 40 ps of skew and 10 ps of hold
# uncertainty in the flat path.
set neighbour_inputs [get_ports {bcast_west_* drain_east_*}]
set neighbour_outputs [get_ports {bcast_east_* drain_west_*}]
set_input_delay {*}$reference -max 470 $neighbour_inputs
set_output_delay {*}$reference -max 470 $neighbour_outputs

# Hold margin of the neighbour ports in the flow
# Sign-off read these hold paths 10 ps below the flow's repair target, and the flat path through
# two tiles is timed once more at the top. When the flow reads this file (no mode, no views) the
# minimum budgets of every port that meets a neighbour or the strip move 10 ps later, so that
# repair leaves that margin on these paths alone instead of on every scan hop.
set flow_reading [expr {![info exists ::cse_tile_mode] && ![info exists ::cse_tile_views]}]
set hold_margin [expr {$flow_reading ? 10 : 0}]
set_input_delay {*}$reference -min [expr {-10 - $hold_margin}] $neighbour_inputs
set_output_delay {*}$reference -min [expr {-20 - $hold_margin}] $neighbour_outputs

# Row-head broadcast and its feedthrough
# One strip register drives the lower head's bcast_south and the lower west tile's
# ft_bcast_south, and that tile's ft_bcast_north reaches the upper head's bcast_south across the
# channel. The budget is 180 ps for the strip from its clock to the tile pins, 200 ps through the
# feedthrough, 25 ps of channel and 40 ps of skew between strip and tiles: 445 ps, under the
# 470 ps that bcast_south takes like bcast_west. The feedthrough is checked between the lower
# tile's own clock edges, with 220 ps in (180 + 40) and 439 ps out (25 + 389 + 25 to spare),
# which leaves it 889 - 30 - 220 - 439 = 200 ps.
# The strip keeps its broadcast at least 30 ps behind its own clock, so both south inputs take
# the -10 ps minimum of the neighbour inputs. The feedthrough passes the margins on, so its
# output minimum only asks for a delay that is not negative.
set_input_delay {*}$reference -max 470 [get_ports bcast_south_*]
set_input_delay {*}$reference -min [expr {-10 - $hold_margin}] [get_ports bcast_south_*]
set_input_delay {*}$reference -max 220 [get_ports ft_bcast_south_*]
set_input_delay {*}$reference -min [expr {-10 - $hold_margin}] [get_ports ft_bcast_south_*]
set_output_delay {*}$reference -max 439 [get_ports ft_bcast_north_*]
set_output_delay {*}$reference -min 20 [get_ports ft_bcast_north_*]

# Drain toward the collector
# drain_south is the same register as drain_west and has its budget. The upper row's drain
# crosses the channel into ft_drain_north and leaves the lower west tile at ft_drain_south, and
# the collector gets 180 ps to its capture registers plus 40 ps of skew. This mirrors the
# broadcast: 439 ps in, 220 ps out and 200 ps through the tile.
set_output_delay {*}$reference -max 470 [get_ports drain_south_*]
set_output_delay {*}$reference -min [expr {-20 - $hold_margin}] [get_ports drain_south_*]
set_input_delay {*}$reference -max 439 [get_ports ft_drain_north_*]
set_input_delay {*}$reference -min [expr {-10 - $hold_margin}] [get_ports ft_drain_north_*]
set_output_delay {*}$reference -max 220 [get_ports ft_drain_south_*]
set_output_delay {*}$reference -min 20 [get_ports ft_drain_south_*]

# Reset
# rst_n comes from the strip's one reset distribution register, which also resets the strip's own
# units, and reaches all eight tiles over the longest routes of the top. With the register near
# the middle of the strip's north edge, the farthest pins (u_tile_r1c0 and u_tile_r1c3) lie about
# 270 um of route away, and 340 um if the placer leaves it a quarter of the way in. Buffered M4
# and M5 cost about 0.6 ps per um at SS, so the top needs 65 ps of clock to output and first
# buffer, up to 205 ps of route and 40 ps of skew between strip and tiles, 310 ps in all. We give
# it 450 ps, which covers detours of the routed net and the strip's own reset load, and leaves
# the tile 889 - 30 - 450 = 409 ps through its reset tree and the reset multiplexers.
set_input_delay {*}$reference -max 450 [get_ports rst_n]
set_input_delay {*}$reference -min 0 [get_ports rst_n]

# Tile number
# The top ties tile_id to constants, so no transition ever arrives and the port needs no real
# budget. Sign-off wants a maximum above zero, so we give it 100 ps, which still holds the static
# path through the position logic to the period.
set_input_delay {*}$reference -max 100 [get_ports {tile_id[*]}]
set_input_delay {*}$reference -min 0 [get_ports {tile_id[*]}]

# Scan enable
# It comes straight from the block's scan_en pin, through the top's port buffer and buffer tree,
# and over a long top-level route. The top times that route itself, hence the zero minimum.
set_input_delay {*}$reference -max 400 [get_ports scan_en]
set_input_delay {*}$reference -min 0 [get_ports scan_en]

# Scan data
# The top's scan pins take 20% of the period and the route from them to a tile about as much.
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$reference -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$reference -min 0 [get_ports scan_in*]
set_output_delay {*}$reference -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$reference -min 0 [get_ports scan_out*]
