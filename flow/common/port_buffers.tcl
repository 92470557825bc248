# Port buffers
# Every switching port gets a buffer of its own. buffer_ports leaves out a net that joins an input
# port straight to an output port, so each such feedthrough then gets one buffer at its input pin
# and one at its output pin, and repair_design adds repeaters between them where the wire needs.
# The scan edits bypass the parasitics estimator, which must see the netlist afresh first.
estimate_parasitics -placement
buffer_ports

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set feedthroughs 0

proc pin_centre {port} {
    set box [[lindex [$port getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc feedthrough_buffer {block master name location input output} {
    set buffer [odb::dbInst_create $block $master $name]
    lassign $location x y
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
}

foreach output [$block getBTerms] {
    if {[$output getIoType] ne "OUTPUT"} { continue }
    set net [$output getNet]
    if {[llength [$net getITerms]]} { continue }
    set inputs [lsearch -all -inline -not -exact [$net getBTerms] $output]
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getIoType] ne "INPUT"} {
        utl::error FLW 940 "Output [$output getName] is joined to [llength $inputs] ports and no cell"
    }
    set input [lindex $inputs 0]
    set name [regsub -all {[\[\]]} [$output getName] _]

    $output disconnect
    set middle [odb::dbNet_create $block feedthrough_$name]
    set outside [odb::dbNet_create $block ${name}_port]
    $output connect $outside
    feedthrough_buffer $block $buffer_master feedthrough_in_$name [pin_centre $input] $net $middle
    feedthrough_buffer $block $buffer_master feedthrough_out_$name [pin_centre $output] $middle $outside
    incr feedthroughs
}
utl::info FLW 941 "Port buffers: $feedthroughs feedthroughs buffered at both ends"
estimate_parasitics -placement

# Supply pins of the buffers from placement, scan and the ports
global_connect
