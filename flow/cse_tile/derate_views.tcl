# Timing view of one corner with derated check arcs, and early delay arcs at FF
set corner $::env(VIEW_CORNER)
set libraries [dict get {ss SLOW_LIB_FILES tt TC_NLDM_LIB_FILES ff FAST_LIB_FILES} $corner]
foreach library $::env($libraries) { read_liberty $library }
set source $::env(VIEW_SOURCE)
read_db $::env(RESULTS_DIR)/$source.odb

# Parasitics and constraints as write_views.tcl reads them
set ::cse_tile_views 1
if {$source eq "6_final"} {
    set ::clock_tree_built 1
    read_sdc $::env(CSE_TILE_SDC)
    read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
    read_sdc $::env(CSE_TILE_SDC)
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Port loads
# write_timing_model sets them aside, and so do we for the margins and arrivals. This must come
# before the first timing update, because the reduced parasitics of a net keep the load that
# they were built with.
set_load 0 [all_outputs]

# Check margin of one input and transition
# write_timing_model sets the derates aside and writes, for each input, the largest data delay
# less capture clock latency plus check time over the registers it reaches (hold the other way
# round). We take the same sum from the paths of the constraints. Their input delays cancel out
# of the data delay, so they stay as they are, since OpenSTA cannot safely replace an input
# delay that names a reference pin.
proc input_margin {port transition side} {
    set margin ""
    set ends [find_timing_paths -${transition}_from $port -path_delay $side \
                  -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
        if {[$end is_output_delay]} {
            dict set ::feedthroughs [get_full_name $port] [get_full_name [get_property $end endpoint]] 1
            continue
        }
        if {!([$end is_check] || [$end is_gated_clock]) || [$end is_path_delay] || [$end is_data_check]} {
            error "derate views: path from [get_full_name $port] to\
                   [get_full_name [get_property $end endpoint]] is not a register check"
        }
        set points [get_property $end points]
        set data [expr {[get_property [lindex $points end] arrival] \
                        - [get_property [lindex $points 0] arrival]}]
        set clock [sta::time_sta_ui [$end target_clk_delay]]
        set check [sta::time_sta_ui [$end margin]]
        if {$side eq "max"} {
            set value [expr {$data - $clock + $check}]
        } else {
            set value [expr {$clock - $data + $check}]
        }
        if {$margin eq "" || $value > $margin} {
            set margin $value
        }
    }
    return $margin
}

# Margins with and without the derates
# The margin search also notes every output that an input reaches, for the feedthrough arcs below.
set feedthroughs [dict create]
set names {}
foreach port [all_inputs -no_clocks] {
    lappend names [get_full_name $port]
}
set derated_views $::env(CSE_TILE_VIEWS_DERATED)
file mkdir $derated_views
set margins $derated_views/cse_tile_${corner}_margins.txt
set out [open $margins.partial w]
foreach state {derated nominal} {
    if {$state eq "nominal"} {
        unset_timing_derate
    }
    foreach name [lsort $names] {
        foreach transition {rise fall} {
            foreach {side check} {max setup min hold} {
                set margin [input_margin [get_ports $name] $transition $side]
                if {$margin ne ""} {
                    puts $out [format "%s %s %s %s %.5f" $state $name $transition $check $margin]
                }
            }
        }
    }
}
close $out
file rename -force $margins.partial $margins

# Delay arcs
# write_timing_model takes every delay arc from the late arrival, with the port delays, port loads
# and derates set aside. We measure both arrivals the same way, so that the fast view can be
# moved onto the early one. The derates went in the nominal pass above.
set arrivals $derated_views/cse_tile_${corner}_arrivals.txt
set out [open $arrivals.partial w]

# Feedthroughs
# The input delays stay, and cancel out as in the check margins. Each output transition takes
# the extreme over both input transitions, as write_timing_model does.
foreach input [lsort [dict keys $feedthroughs]] {
    foreach output [lsort [dict keys [dict get $feedthroughs $input]]] {
        foreach to {rise fall} {
            foreach side {min max} {
                set extreme ""
                foreach from {rise fall} {
                    foreach end [find_timing_paths -${from}_from [get_ports $input] -${to}_to [get_ports $output] \
                                     -path_delay $side -endpoint_path_count 1] {
                        set points [get_property $end points]
                        set delay [expr {[get_property [lindex $points end] arrival] \
                                         - [get_property [lindex $points 0] arrival]}]
                        if {$extreme eq "" || ($side eq "max" ? $delay > $extreme : $delay < $extreme)} {
                            set extreme $delay
                        }
                    }
                }
                if {$extreme ne ""} {
                    puts $out [format "through %s %s %s %s %.5f" $input $output $to $side $extreme]
                }
            }
        }
    }
}

# Clocked outputs
# A worst path that starts at an input port belongs to a feedthrough, not to a clock arc. An
# output reached both ways then lacks a figure, and derate_views.py stops on it.
set edge [sta::time_sta_ui [lindex [[get_clocks clk] waveform] 0]]
foreach to {rise fall} {
    foreach side {min max} {
        foreach end [find_timing_paths -${to}_to [all_outputs] -path_delay $side \
                         -group_path_count 1000000 -endpoint_path_count 1] {
            set points [get_property $end points]
            if {[[get_property [lindex $points 0] pin] is_top_level_port]} {
                continue
            }
            puts $out [format "clocked %s %s %s %.5f" [get_full_name [get_property $end endpoint]] $to $side \
                           [expr {[get_property [lindex $points end] arrival] - $edge}]]
        }
    }
}
close $out
file rename -force $arrivals.partial $arrivals

# Corrected view, and the abstract alongside it
set views $::env(CSE_TILE_VIEWS)
set analysis [dict get {ss late tt late ff early} $corner]
exec python3 [file dirname [info script]]/derate_views.py --view $views/cse_tile_$corner.lib \
    --margins $margins --arrivals $arrivals --delay-arcs $analysis \
    --database $::env(RESULTS_DIR)/$source.odb --sdc $::env(CSE_TILE_SDC) \
    --delays $derated_views/cse_tile_${corner}_delays.txt --output $derated_views/cse_tile_$corner.lib \
    >@ stdout 2>@ stderr
if {$corner eq "ss"} {
    file copy -force $views/cse_tile.lef $derated_views/cse_tile.lef
}
