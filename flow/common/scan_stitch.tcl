# Scan chains and scan enable, by location after global placement
set block [ord::get_db_block]
set die [$block getDieArea]
set db [ord::get_db]

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]

# Scan enable tree
# Fed pin by pin, repair_design would string the scan enable pins through a chain of buffers
# that takes most of a cycle. Instead one buffer drives the flops of each cell of an 8 x 6 grid
# (about 60 pins), and one buffer for each row of the grid drives that row's leaves.
set columns 8
set rows 6
set leaf_master [$db findMaster BUFx6f_ASAP7_75t_L]
set row_master [$db findMaster BUFx12f_ASAP7_75t_L]
set scan_enable [[$block findBTerm scan_en] getNet]
set bins [dict create]
foreach flop $flops {
    lassign $flop inst x y
    set column [expr {min($columns - 1, $x * $columns / [$die dx])}]
    set row [expr {min($rows - 1, $y * $rows / [$die dy])}]
    dict lappend bins "$row $column" $inst
}

proc place_buffer {block master name x y input output} {
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
}

for {set row 0} {$row < $rows} {incr row} {
    if {![llength [dict filter $bins key "$row *"]]} { continue }
    set y [expr {($row * 2 + 1) * [$die dy] / (2 * $rows)}]
    set row_net [odb::dbNet_create $block scan_enable_row_${row}_net]
    place_buffer $block $row_master scan_enable_row_$row [expr {[$die dx] / 2}] $y \
        $scan_enable $row_net
    for {set column 0} {$column < $columns} {incr column} {
        if {![dict exists $bins "$row $column"]} { continue }
        set name scan_enable_${row}_$column
        set leaf_net [odb::dbNet_create $block ${name}_net]
        place_buffer $block $leaf_master $name [expr {($column * 2 + 1) * [$die dx] / (2 * $columns)}] $y \
            $row_net $leaf_net
        foreach inst [dict get $bins "$row $column"] {
            [$inst findITerm SE] connect $leaf_net
        }
    }
}

# Scan chains
# The scan flops are cut into SCAN_CHAINS groups of equal size (one flop more in some) by their x.
# Each group is walked in columns of about 4 um, up one column and down the next, with an even
# number of columns so that every chain starts and ends near the south edge, where scan_in and
# scan_out lie. SDFH has only QN, so each flop hands on its data inverted: the chain shifts the
# complement of every other bit, and a shift test must expect that. SCAN_FIRST_CHAIN numbers the
# first chain's scan_in and scan_out bit, for a block whose own chains are not the first.
set chains $::env(SCAN_CHAINS)
set first_chain [expr {[info exists ::env(SCAN_FIRST_CHAIN)] ? $::env(SCAN_FIRST_CHAIN) : 0}]
set column_width [ord::microns_to_dbu 4.0]
if {$count < $chains} {
    utl::error FLW 920 "Only $count scan flops for $chains chains"
}
set flops [lsort -integer -index 1 $flops]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set start 0

for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $chains}]
    set group [lrange $flops $start [expr {$end - 1}]]
    set start $end

    # Serpentine order
    set west [lindex $group 0 1]
    set span [expr {[lindex $group end 1] - $west + 1}]
    set strips [expr {max(2, 2 * int(round($span / (2.0 * $column_width))))}]
    set ordered {}
    foreach flop $group {
        lassign $flop inst x y
        set strip [expr {min($strips - 1, ($x - $west) * $strips / $span)}]
        lappend ordered [list $inst $strip [expr {$strip % 2 ? -$y : $y}]]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $ordered]]

    # scan_in to the first SI, each QN to the next SI
    set port_bit [expr {$first_chain + $chain}]
    set previous [[$block findBTerm "scan_in\[$port_bit\]"] getNet]
    puts $report "chain $port_bit length [llength $ordered]"
    foreach entry $ordered {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_[$inst getName]"]
            [$inst findITerm QN] connect $previous
        }
        puts $report "  [$inst getName]"
    }

    # The last QN replaces the tie that held scan_out low, with any buffer behind it
    set scan_out [$block findBTerm "scan_out\[$port_bit\]"]
    set dead [list [$scan_out getNet]]
    $scan_out disconnect
    while {[llength $dead]} {
        set net [lindex $dead 0]
        set dead [lrange $dead 1 end]
        set iterms [$net getITerms]
        if {![llength [$net getBTerms]] && ![llength $iterms]} {
            odb::dbNet_destroy $net
            continue
        }
        if {[llength [$net getBTerms]] || [llength $iterms] != 1
            || ![[lindex $iterms 0] isOutputSignal]} {
            continue
        }
        set driver [[lindex $iterms 0] getInst]
        foreach input [$driver getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend dead [$input getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    $scan_out connect $previous
}
close $report

utl::info FLW 921 "Scan stitch: $count flops in $chains chains, scan enable through [dict size $bins] leaf buffers"
