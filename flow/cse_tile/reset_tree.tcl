# Reset tree
# rst_n has about 330 loads, the reset multiplexers and clock gate enables of every point, spread
# over the whole tile. Left to the placer's repair they hang on a chain of buffers behind a small
# port buffer, which took 250 ps at SS. Instead the port buffer is enlarged and drives one leaf
# buffer for each cell of a 4 x 3 grid over the tile, placed at the middle of its loads.
set block [ord::get_db_block]
set db [ord::get_db]
set die [$block getDieArea]
set columns 4
set rows 3

set port_loads [[[$block findBTerm rst_n] getNet] getITerms]
if {[llength $port_loads] != 1} {
    utl::error FLW 950 "rst_n drives [llength $port_loads] pins, where only its port buffer was expected"
}
set root [[lindex $port_loads 0] getInst]
$root swapMaster [$db findMaster BUFx12f_ASAP7_75t_L]
set root_net [[$root findITerm Y] getNet]

# Loads, through the buffers that placement has added
set loads {}
set old_buffers {}
set nets [list $root_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend old_buffers $inst
            lappend nets [[$inst findITerm Y] getNet]
        } else {
            lappend loads $iterm
        }
    }
}

foreach iterm $loads {
    $iterm disconnect
}
foreach buffer $old_buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

# Loads by grid cell
set bins [dict create]
foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {min($columns - 1, $x * $columns / [$die dx])}]
    set row [expr {min($rows - 1, $y * $rows / [$die dy])}]
    dict lappend bins "$row $column" [list $iterm $x $y]
}

# One leaf buffer for each cell
set leaf_master [$db findMaster BUFx6f_ASAP7_75t_L]
dict for {bin members} $bins {
    set name reset_tree_[join $bin _]
    set x 0
    set y 0
    foreach member $members {
        set x [expr {$x + [lindex $member 1]}]
        set y [expr {$y + [lindex $member 2]}]
    }
    set count [llength $members]
    set leaf [odb::dbInst_create $block $leaf_master $name]
    $leaf setLocation [expr {$x / $count - [$leaf_master getWidth] / 2}] \
        [expr {$y / $count - [$leaf_master getHeight] / 2}]
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $block ${name}_net]
    [$leaf findITerm A] connect $root_net
    [$leaf findITerm Y] connect $leaf_net
    foreach member $members {
        [lindex $member 0] connect $leaf_net
    }
}

utl::info FLW 951 "Reset tree: [llength $loads] loads on [dict size $bins] leaf buffers,\
    [llength $old_buffers] placement buffers removed"
estimate_parasitics -placement
global_connect
