# Clock arrival at the registers and SRAMs of cse, with every tile flat from its own netlist and parasitics

set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Inputs
set corner [setting CLOCK_CORNER ss]
set top_netlist [setting CLOCK_TOP_NETLIST $root/build/cse/results/asap7/cse/base/6_final.v]
set top_spef [setting CLOCK_TOP_SPEF $root/build/cse/results/asap7/cse/base/6_final.spef]
set tile_netlist [setting CLOCK_TILE_NETLIST $root/build/cse_tile/results/asap7/cse_tile/base/6_final.v]
set tile_spef [setting CLOCK_TILE_SPEF $root/build/cse_tile/results/asap7/cse_tile/base/6_final.spef]
set liberty [setting CLOCK_LIBERTY ""]
set sdc [setting CLOCK_SDC $root/constraints/cse.sdc]
set result [setting CLOCK_RESULT $root/build/checks/clock_arrival/$corner.txt]

if {$corner ni {ss tt ff}} {
    error "clock arrival: corner $corner is none of ss, tt and ff"
}
if {![llength $liberty]} {
    error "clock arrival: no Liberty files given (CLOCK_LIBERTY)"
}
foreach file [concat [list $top_netlist $top_spef $tile_netlist $tile_spef $sdc] $liberty] {
    if {![file readable $file]} {
        error "clock arrival: $file is missing"
    }
}
foreach file $liberty {
    if {[string match cse_tile* [file tail $file]]} {
        error "clock arrival: $file is a tile view, which would shadow the tile's netlist"
    }
}

file mkdir [file dirname $result]
set out [open $result.partial w]
puts $out "session $corner func"
foreach {name file} [list top_netlist $top_netlist top_spef $top_spef tile_netlist $tile_netlist \
                         tile_spef $tile_spef sdc $sdc] {
    puts $out "input $name [file normalize $file]"
}
foreach file $liberty {
    puts $out "liberty [file normalize $file]"
}

# Libraries and netlists
suppress_msg 1212
foreach file $liberty {
    read_liberty $file
}
read_verilog $top_netlist
read_verilog $tile_netlist
link_design cse

set tiles {}
foreach instance [get_cells *] {
    if {[get_property $instance ref_name] eq "cse_tile"} {
        if {[$instance is_leaf]} {
            error "clock arrival: [get_full_name $instance] did not link to the tile's netlist"
        }
        lappend tiles [get_full_name $instance]
    }
}
set tiles [lsort $tiles]
set expected {u_tile_r0c0 u_tile_r0c1 u_tile_r0c2 u_tile_r0c3 u_tile_r1c0 u_tile_r1c1 u_tile_r1c2 u_tile_r1c3}
if {$tiles ne $expected} {
    error "clock arrival: tile instances are {$tiles}, expected {$expected}"
}
puts $out "tiles $tiles"

# A leaf cell without a model would silently cut the clock, so only tap, filler and decap cells
# may lack one.
foreach instance [get_cells -hierarchical *] {
    if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"
        && ![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $instance ref_name]]} {
        error "clock arrival: [get_full_name $instance] ([get_property $instance ref_name]) has no timing model"
    }
}

# Parasitics
suppress_msg 1652
read_spef $top_spef
foreach tile $tiles {
    read_spef -path $tile $tile_spef
}

# Constraints of func mode
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Clock nets without parasitics
# The arrival on a clock net that has no parasitics counts no wire at all, so any such driver
# stops the session. A driver with no net on its output (a dummy load of the tree) has no wire.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set kind ""
foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers\.$} $line -> kind]} {
        continue
    }
    if {[string trim $line] eq "" || [regexp {^  \S} $line]} {
        continue
    }
    if {$kind eq "" || ![regexp {^ (\S+)$} $line -> name]} {
        error "clock arrival: annotation report line not understood: $line"
    }
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
        error "clock arrival: annotation report names $name, which is no pin"
    }
    if {[sta::is_clock $pin] && [$pin net] ne "NULL"} {
        lappend unannotated "$name ($kind)"
    }
}
if {[llength $unannotated]} {
    error "clock arrival: [llength $unannotated] clock net drivers lack parasitics, first\
        [join [lrange $unannotated 0 4] {, }]"
}

# Registers and SRAMs
# all_registers also returns the SRAMs' clock pins, which are kept apart.
set registers {}
set clock_of [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {![string match fakeram* [get_property [$pin instance] ref_name]]} {
        lappend registers $pin
        dict set clock_of [get_full_name [$pin instance]] $pin
    }
}
set data_pins [dict create]
foreach pin [all_registers -edge_triggered -data_pins] {
    dict set data_pins [get_full_name $pin] [get_full_name [$pin instance]]
}
set rams {}
foreach instance [get_cells *] {
    if {![string match fakeram* [get_property $instance ref_name]]} {
        continue
    }
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin is_register_clock]} {
            lappend rams $pin
            dict set clock_of [get_full_name $instance] $pin
        } elseif {[get_property $pin direction] eq "input"} {
            dict set data_pins [get_full_name $pin] [get_full_name $instance]
        }
    }
}
if {[llength $rams] != 4} {
    error "clock arrival: found [llength $rams] SRAM clock pins, expected 4"
}

set group(strip) {}
set group(tiles) {}
foreach pin $registers {
    if {[regexp {^u_tile_r\dc\d/} [get_full_name $pin]]} {
        lappend group(tiles) $pin
    } else {
        lappend group(strip) $pin
    }
}
set group(registers) $registers
set group(sram) $rams

# Port registers by family
# A register belongs to a port when its data, scan enable or scan input pin is reached from an
# input port, or its output reaches an output port, through combinational logic alone. scan_en
# is held at 0 in func mode, so it reaches no register and belongs to no family.
set families {s_axis {s_axis_*} m_axis {m_axis_*} rst_n {rst_n} scan {scan_in* scan_out*}}
dict for {family patterns} $families {
    set ports($family,input) {}
    set ports($family,output) {}
}
set inputs [lsearch -all -inline -not -exact [all_inputs -no_clocks] [get_ports scan_en]]
foreach port [concat $inputs [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
        error "clock arrival: port $name is $direction"
    }
    set found 0
    dict for {family patterns} $families {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend ports($family,$direction) $port
                incr found
            }
        }
    }
    if {$found != 1} {
        error "clock arrival: port $name is in $found port families"
    }
}

set port_in [dict create]
set port_out [dict create]
dict for {family patterns} $families {
    set members [dict create]
    foreach port $ports($family,input) {
        foreach pin [sta::get_fanout -from $port -flat -endpoints_only] {
            set name [get_full_name $pin]
            if {[dict exists $data_pins $name]} {
                set instance [dict get $data_pins $name]
                dict set members $instance [dict get $clock_of $instance]
                dict set port_in $instance [dict get $clock_of $instance]
            }
        }
    }
    foreach port $ports($family,output) {
        foreach pin [sta::get_fanin -to $port -flat -startpoints_only] {
            set instance [get_full_name [$pin instance]]
            if {![$pin is_top_level_port] && [dict exists $clock_of $instance]} {
                dict set members $instance [dict get $clock_of $instance]
                dict set port_out $instance [dict get $clock_of $instance]
            }
        }
    }
    set count_in [llength $ports($family,input)]
    set count_out [llength $ports($family,output)]
    if {$count_in + $count_out == 0} {
        error "clock arrival: no port matches the family $family ($patterns)"
    }
    puts $out "ports $family inputs $count_in outputs $count_out"
    set group($family) [dict values $members]
}
set group(ports_in) [dict values $port_in]
set group(ports_out) [dict values $port_out]

# Clock arrival
# Late arrival of the rising edge from the clk pin of the block. A register that the edge does not
# reach is counted, not measured. A pin that sees the clock inverted would take its rising edge
# from the falling one, so it stops the session.
proc arrival {pin} {
    set rise [get_property $pin arrival_max_rise]
    if {![string is double -strict $rise] || abs($rise) >= 1e6} {
        return ""
    }
    set fall [get_property $pin arrival_max_fall]
    if {[string is double -strict $fall] && abs($fall) < 1e6 && $fall < $rise} {
        error "clock arrival: the clock reaches [get_full_name $pin] inverted"
    }
    return $rise
}

proc spread {pins} {
    set values {}
    set unclocked 0
    foreach pin $pins {
        set value [arrival $pin]
        if {$value eq ""} {
            incr unclocked
        } else {
            lappend values $value
        }
    }
    if {![llength $values]} {
        return "0 unclocked $unclocked none"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    format "%d unclocked %d min %.2f max %.2f mean %.2f" [llength $values] $unclocked \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean
}

foreach name {ports_in ports_out s_axis m_axis rst_n scan strip tiles registers sram} {
    puts $out "clock $name [spread $group($name)]"
}

# Skew over every register, and the insertion over registers and SRAMs
set earliest ""
set latest ""
foreach pin $registers {
    set value [arrival $pin]
    if {$value eq ""} {
        continue
    }
    if {$earliest eq "" || $value < $earliest} {
        set earliest $value
    }
    if {$latest eq "" || $value > $latest} {
        set latest $value
        set latest_pin $pin
    }
}
if {$latest eq ""} {
    error "clock arrival: the rising clock edge reaches no register"
}
puts $out [format "skew registers %.2f" [expr {$latest - $earliest}]]

set insertion $latest
set insertion_pin $latest_pin
foreach pin $rams {
    set value [arrival $pin]
    if {$value ne "" && $value > $insertion} {
        set insertion $value
        set insertion_pin $pin
    }
}
puts $out [format "insertion %.2f pin %s" $insertion [get_full_name $insertion_pin]]

puts $out end
close $out
file rename -force $result.partial $result
