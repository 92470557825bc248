# Slack at every tile pin of cse, with the tile's Liberty view standing in for each instance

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

# Slack at every tile pin
# Only paths between registers count, as in the flat run, since the port budgets count from a
# mean clock arrival that differs between the two runs. Each pin is a leaf pin of the view, so
# its slack is that of the worst path through it. The view lists the supply pins as plain
# inputs, which the netlist does not have.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]
foreach tile $tiles {
    foreach pin [get_pins -of_objects [get_cells $tile]] {
        set port [$pin port_name]
        if {$port in {clk VDD VSS}} {
            continue
        }
        set slack [get_property $pin slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            puts $out "pin $tile/$port [get_property $pin direction] none"
        } else {
            puts $out [format "pin %s/%s %s %.2f" $tile $port [get_property $pin direction] $slack]
        }
    }
}

puts $out end
close $out
file rename -force $result.partial $result
