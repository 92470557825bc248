# Paths through the tile pins of cse, with the tile's Liberty view standing in for each instance

set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Inputs
set corner [setting MODEL_CORNER ss]
set mode [setting MODEL_MODE func]
set top_netlist [setting MODEL_TOP_NETLIST $root/build/cse/results/asap7/cse/base/6_final.v]
set top_spef [setting MODEL_TOP_SPEF $root/build/cse/results/asap7/cse/base/6_final.spef]
set view [setting MODEL_VIEW $root/build/cse/tile_views/cse_tile_$corner.lib]
set liberty [setting MODEL_LIBERTY ""]
set sdc [setting MODEL_SDC $root/constraints/cse.sdc]
set extra [setting MODEL_EXTRA ""]
set result [setting MODEL_RESULT $root/build/checks/model_accuracy/${corner}_$mode.txt]

if {$corner ni {ss ff}} {
    error "model accuracy: corner $corner is neither ss nor ff"
}
if {$mode ni {func shift}} {
    error "model accuracy: mode $mode is neither func nor shift"
}
if {![llength $liberty]} {
    error "model accuracy: no Liberty files given (MODEL_LIBERTY)"
}
foreach file [concat [list $top_netlist $top_spef $view $sdc] $extra $liberty] {
    if {![file readable $file]} {
        error "model accuracy: $file is missing"
    }
}
foreach file $liberty {
    if {[string match cse_tile* [file tail $file]]} {
        error "model accuracy: $file is a tile view, give it as MODEL_VIEW"
    }
}

set side [dict get {ss max ff min} $corner]
set check [dict get {ss setup ff hold} $corner]

file mkdir [file dirname $result]
set out [open $result.partial w]
puts $out "session $corner $mode"
foreach {name file} [list top_netlist $top_netlist top_spef $top_spef view $view sdc $sdc] {
    puts $out "input $name [file normalize $file]"
}
foreach file $extra {
    puts $out "input extra [file normalize $file]"
}
puts $out "liberty [llength $liberty] files"

# Libraries, the tile view and the top netlist
suppress_msg 1212
foreach file $liberty {
    read_liberty $file
}
read_liberty $view
read_verilog $top_netlist
link_design cse

set tiles {}
foreach instance [get_cells *] {
    if {[get_property $instance ref_name] eq "cse_tile"} {
        if {[$instance liberty_cell] eq "NULL"} {
            error "model accuracy: [get_full_name $instance] did not link to the tile view"
        }
        lappend tiles [get_full_name $instance]
    }
}
set tiles [lsort $tiles]
if {[llength $tiles] != 8} {
    error "model accuracy: found [llength $tiles] tile instances, expected 8"
}
puts $out "tiles $tiles"

# Parasitics and constraints
suppress_msg 1652
read_spef $top_spef
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $sdc

# Clock gates in scan shift
# OpenSTA disables an ICG's CLK to GCLK arc once ENA or SE is a constant, so with scan_en held
# at 1 every gated register loses its clock. In shift mode we therefore hold the scan flops'
# SE pins at 1 instead of the port, which selects the same scan paths and leaves the gates free.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    foreach flop [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
        set_case_analysis 1 [get_pins [get_full_name $flop]/SE]
    }
}
foreach file $extra {
    source $file
}
set_propagated_clock [all_clocks]

sta::with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers\.} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers\.} $annotation -> partial]} {
    error "model accuracy: annotation report not understood: $annotation"
}
puts $out "annotation top unannotated $unannotated partial $partial"

report_checks -path_delay $side -format full_clock_expanded -digits 2
puts $out [format "slack %s all %.2f" $check [sta::time_sta_ui [sta::worst_slack_cmd $side]]]

# Tile pin pairs, as in the flat run
proc tile_pairs {tiles} {
    set pairs {}
    foreach tile $tiles {
        foreach pin [get_pins -of_objects [get_cells $tile]] {
            set port [$pin port_name]
            set net [$pin net]
            if {$port eq "clk" || $net eq "NULL" || [llength [get_ports -quiet -of_objects $net]]} {
                continue
            }
            set name [get_full_name $pin]
            set others [lsearch -all -inline -not -exact [get_pins -of_objects $net] $pin]
            if {[get_property $pin direction] eq "output"} {
                foreach other $others {
                    if {[get_property $other direction] ne "input"} {
                        error "tile pairs: $name and [get_full_name $other] both drive [get_full_name $net]"
                    }
                    set owner [get_full_name [$other instance]]
                    if {$owner eq $tile} {
                        error "tile pairs: $name drives $tile again"
                    } elseif {$owner ni $tiles} {
                        set section tile_to_strip
                    } elseif {[string match ft_* $port] || [string match ft_* [$other port_name]]} {
                        set section feedthrough
                    } else {
                        set section neighbour
                    }
                    lappend pairs [list $section $pin $other]
                }
                continue
            }
            set drivers {}
            foreach other $others {
                if {[get_property $other direction] ne "input"} {
                    lappend drivers $other
                }
            }
            if {[llength $drivers] != 1} {
                error "tile pairs: $name sits on [get_full_name $net] with [llength $drivers] drivers"
            }
            set driver [lindex $drivers 0]
            if {[get_full_name [$driver instance]] in $tiles
                || [string match TIE* [get_property [$driver instance] ref_name]]} {
                continue
            }
            set section [expr {$port in {rst_n scan_en} ? $port : "strip_to_tile"}]
            lappend pairs [list $section $driver $pin]
        }
    }
    return $pairs
}

proc worst_end {ends} {
    set worst ""
    foreach path_end $ends {
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
            set worst $path_end
        }
    }
    return $worst
}

proc write_path {out pair path_end {offset 0.0}} {
    lassign $pair section from to
    if {$path_end eq ""} {
        puts $out "path $section [get_full_name $from] [get_full_name $to] none"
        return
    }
    puts $out [format "path %s %s %s %.2f start %s end %s" $section [get_full_name $from] [get_full_name $to] \
        [expr {[get_property $path_end slack] + $offset}] [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
}

proc write_slew {out pin} {
    puts $out [format "slew %s rise %.2f fall %.2f" [get_full_name $pin] [get_property $pin slew_max_rise] \
        [get_property $pin slew_max_fall]]
}

set pairs [tile_pairs $tiles]
if {![llength $pairs]} {
    error "model accuracy: no tile pin pairs found"
}

# Reset
foreach pair $pairs {
    lassign $pair section from to
    if {$section eq "rst_n"} {
        write_path $out $pair [worst_end [find_timing_paths -through $from -through $to -path_delay $side]]
        write_slew $out $to
    }
}

# Neighbour, feedthrough and strip pairs, register paths only as in the flat run
set_false_path -from [lsearch -all -inline -not -exact [all_inputs -no_clocks] [get_ports scan_en]]
set_false_path -to [all_outputs]
foreach pair $pairs {
    lassign $pair section from to
    if {$section ni {rst_n scan_en}} {
        write_path $out $pair [worst_end [find_timing_paths -through $from -through $to -path_delay $side]]
    }
}

# Scan enable, as in the flat run
if {$mode eq "shift"} {
    foreach flop [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
        unset_case_analysis [get_pins [get_full_name $flop]/SE]
    }
}
foreach pair $pairs {
    lassign $pair section from to
    if {$section ne "scan_en"} {
        continue
    }
    set path_end [worst_end [find_timing_paths -through $from -through $to -path_delay $side]]
    set offset 0.0
    if {$path_end ne ""} {
        set launch [get_property [lindex [get_property $path_end points] 0] arrival]
        set offset [expr {$side eq "max" ? $launch : -$launch}]
    }
    write_path $out $pair $path_end $offset
    write_slew $out $to
}
puts "tile pin pairs: [llength $pairs]"

puts $out end
close $out
file rename -force $result.partial $result
