# Slew and capacitance of one level at SS, on its routed database and extracted parasitics

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Inputs
# SLEW_DESIGN is the routed database, or a netlist with SLEW_TOP naming its module.
set level [setting SLEW_LEVEL ""]
set design [setting SLEW_DESIGN ""]
set top [setting SLEW_TOP ""]
set spef [setting SLEW_SPEF ""]
set liberty [setting SLEW_LIBERTY ""]
set sdc [setting SLEW_SDC ""]
set mode [setting SLEW_MODE func]
set result [setting SLEW_RESULT ""]
set floor [setting SLEW_LIST_FLOOR 0.75]

if {$level eq "" || $result eq ""} {
    error "slew margin: SLEW_LEVEL and SLEW_RESULT must be given"
}
if {![llength $liberty] || ![llength $sdc]} {
    error "slew margin $level: no Liberty (SLEW_LIBERTY) or no SDC (SLEW_SDC) given"
}
foreach file [concat [list $design $spef] $sdc $liberty] {
    if {![file readable $file]} {
        error "slew margin $level: $file is missing"
    }
}
set routed [string equal [file extension $design] .odb]
if {!$routed && $top eq ""} {
    error "slew margin $level: a netlist needs its module name in SLEW_TOP"
}

file mkdir [file dirname $result]
set out [open $result.partial w]
puts $out "session $level ss $mode"
puts $out "input design [file normalize $design]"
puts $out "input spef [file normalize $spef]"
foreach file $sdc {
    puts $out "input sdc [file normalize $file]"
}
puts $out "liberty [llength $liberty] files"

# Libraries, design and parasitics of the one corner
suppress_msg 1212
foreach file $liberty {
    read_liberty $file
}
if {$routed} {
    read_db $design
} else {
    read_verilog $design
    link_design $top
}
read_spef $spef

# A driver that the SPEF leaves out would be judged with no wire at all
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set first ""
set kind ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> kind]} {
        continue
    }
    if {[string trim $line] eq "" || [regexp {^  \S} $line]} {
        continue
    }
    if {$kind eq "" || ![regexp {^ (\S+)$} $line -> name]} {
        error "slew margin $level: annotation report line not understood: $line"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
        error "slew margin $level: annotation report names $name, which is no pin"
    }
    # A driver whose net reaches no other pin (an unused tile output, a dummy load of the tree)
    # has no wire to extract.
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        incr unannotated
        if {$first eq ""} {
            set first $name
        }
    }
}
puts $out "unannotated $unannotated [expr {$first eq {} ? {none} : $first}]"

# Constraints of the mode
set ::env(SIGNOFF_MODE) $mode
set ::env(CSE_MODE) $mode
set ::clock_tree_built 1
foreach file $sdc {
    read_sdc $file
}
set_propagated_clock [all_clocks]

# The tile view carries no slew limit, so a design-wide one holds its pins to the limit of the
# port buffers behind them. It is the standard cells' own limit, so no other pin is affected.
set_max_transition [setting SLEW_DESIGN_LIMIT 320] [current_design]

# Pin details for the listing
# dbWire's own length call is not usable from Tcl, so the routed points are summed.
proc wire_length {net_name} {
    if {!$::routed} {
        return -1
    }
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        return -1
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set length 0
    set last {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last]} {
                incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                                  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last {}
        }
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    return [format %.1f [expr {$length / double($units)}]]
}

proc dont_touch {net_name} {
    if {!$::routed} {
        return 0
    }
    set net [[ord::get_db_block] findNet $net_name]
    expr {$net ne "NULL" && [$net isDoNotTouch]}
}

proc net_details {pin} {
    set net [$pin net]
    if {$net eq "NULL"} {
        return "net - driver - - fanout 0 length -1 dont_touch 0"
    }
    set driver "-"
    set cell "-"
    set fanout 0
    foreach other [get_pins -of_objects $net] {
        if {[$other is_hierarchical]} {
            continue
        }
        if {[get_property $other direction] eq "output"} {
            set driver [get_full_name $other]
            set cell [get_property [$other instance] ref_name]
        } else {
            incr fanout
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            set driver [get_full_name $port]
            set cell port
        } else {
            incr fanout
        }
    }
    set name [get_full_name $net]
    return "net $name driver $driver $cell fanout $fanout length [wire_length $name]\
        dont_touch [dont_touch $name]"
}

# The reports print instance names unescaped, and the clock tree builder puts a slash in some
# of them (clkbuf_0_g_point[1].u_point/shadow_clk), so the name is tried again with it escaped.
proc report_pin {name} {
    set pin [sta::find_pin $name]
    if {$pin ne "" && $pin ne "NULL"} {
        return $pin
    }
    set split [string last / $name]
    set escaped "[string map {/ \\/} [string range $name 0 [expr {$split - 1}]]]/[string range $name [expr {$split + 1}] end]"
    set pin [sta::find_pin $escaped]
    expr {$pin eq "" ? "NULL" : $pin}
}

# Every pin with a limit, from sta's own check report
# The report lists pins in order of slack, not of ratio, so every pin is read.
# with_output_to_variable hides any error of its body, so an empty report stops the session.
proc checked_pins {check heading} {
    set command [list report_check_types -$check -max_count 10000000 -no_line_splits]
    sta::with_output_to_variable report $command
    if {[string first $heading $report] < 0} {
        error "slew margin: the $check report is empty"
    }
    set pins {}
    foreach line [split $report \n] {
        if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line \
                 -> name limit value slack]} {
            lappend pins [list $name $limit $value]
        } elseif {[string trim $line] ne "" && ![regexp {^(max slew|max capacitance|Pin\s+Limit|-+)} $line]} {
            error "slew margin: $check report line not understood: $line"
        }
    }
    return $pins
}

foreach {check key heading} {max_slew slew {max slew} max_capacitance cap {max capacitance}} {
    set pins [checked_pins $check $heading]
    set clock_pins 0
    set clock_worst 0.0
    set clock_name none
    set listed 0
    foreach entry $pins {
        lassign $entry name limit value
        set pin [report_pin $name]
        if {$pin eq "NULL"} {
            error "slew margin $level: the $check report names $name, which is no pin"
        }
        set kind [expr {[sta::is_clock $pin] ? "clock" : "data"}]
        if {$kind eq "clock"} {
            incr clock_pins
            if {$limit > 0 && $value / $limit > $clock_worst} {
                set clock_worst [expr {$value / $limit}]
                set clock_name $name
            }
        }
        if {$limit > 0 && $value / $limit >= $floor} {
            puts $out "$key $name $kind limit $limit value $value [net_details $pin]"
            incr listed
        }
    }
    puts $out "checked $key [llength $pins] clock $clock_pins listed $listed floor $floor"
    puts $out [format "clock %s worst %.4f %s" $key $clock_worst $clock_name]
}

puts $out end
close $out
file rename -force $result.partial $result
