# Stage summary at one corner: slack, area, cells, threshold mix and clock latency
# Each corner is read in a session of its own, as sign-off does, so that no figure mixes corners.
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
foreach library $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb

# Parasitics
# Before routing the clock wires are estimated on M5, as the tree builder saw them, because the
# platform's default clock wire has 2.7 times M5's resistance and the router keeps clocks on M4 to M6.
if {$stage ne "3_place"} {
    set ::clock_tree_built 1
}
read_sdc $::env(CSE_TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set report [open $::env(CSE_TILE_REPORT) w]
proc line {text} {
    upvar #0 report report
    puts $report $text
    puts $text
}

# Slack
set side [dict get {slow max fast min} $corner]
line [format "%s %s at %s: worst %.1f ps, total %.1f ps" $stage \
    [dict get {max setup min hold} $side] $corner \
    [expr {[sta::worst_slack_cmd $side] * 1e12}] [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]

# Area and cells
# Taps and fillers are counted for utilization but not as cells.
set block [ord::get_db_block]
set core [$block getCoreArea]
set micron [$block getDbUnitsPerMicron]
set core_area [expr {[$core dx] * double([$core dy]) / $micron / $micron}]
set area 0.0
set cells 0
set slvt 0
set flops 0
set buffers 0
set clock_buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} { continue }
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $micron / $micron}]
    if {[$master getType] ne "CORE"} { continue }
    incr cells
    set name [$master getName]
    if {[string match *_SL $name]} { incr slvt }
    if {[string match SDFH* $name]} { incr flops }
    if {[regexp {^(BUF|INV|HB)} $name]} { incr buffers }
    if {[string match clkbuf* [$inst getName]]} { incr clock_buffers }
}
line [format "core %.1f um2, cells %.1f um2, utilization %.1f%%" $core_area $area \
    [expr {100 * $area / $core_area}]]
line [format "cells %d (scan flops %d, buffers and inverters %d, clock buffers %d), SLVT %d (%.1f%%)" \
    $cells $flops $buffers $clock_buffers $slvt [expr {100.0 * $slvt / $cells}]]

# Clock latency at the registers
# Registers behind a clock gate are counted apart from the free ones. The gates' own clock pins
# sit a gate and its buffers earlier and are no sinks of the tree, so they are left out.
if {$stage ne "3_place"} {
    set gated_nets [dict create]
    foreach inst [get_cells -hierarchical *] {
        if {[string match ICG* [get_property $inst ref_name]]} {
            dict set gated_nets [get_full_name [get_nets -of_objects \
                [get_pins -of_objects $inst -filter "direction==output"]]] 1
        }
    }
    set latencies [dict create free {} gated {}]
    foreach pin [sta::all_registers -clock_pins] {
        set group free
        set net [get_nets -of_objects $pin]
        for {set depth 0} {$depth < 8} {incr depth} {
            if {[dict exists $gated_nets [get_full_name $net]]} {
                set group gated
                break
            }
            set driver [get_pins -of_objects $net -filter "direction==output"]
            if {[llength $driver] != 1} { break }
            set cell [get_cells -of_objects $driver]
            if {![regexp {^(BUF|INV)} [get_property $cell ref_name]]} { break }
            set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==input"]]
        }
        dict lappend latencies $group [get_property $pin arrival_max_rise]
    }
    set everything {}
    dict for {group values} $latencies {
        set values [lsort -real $values]
        lappend everything {*}$values
        line [format "clock latency %s registers (%d): %.1f to %.1f ps, mean %.1f ps" $group \
            [llength $values] [lindex $values 0] [lindex $values end] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
    set everything [lsort -real $everything]
    line [format "clock skew over all registers: %.1f ps" [expr {[lindex $everything end] - [lindex $everything 0]}]]
}

# Worst paths with their logic depth
line "worst $side paths at $corner: slack, cells on the path, start, end"
foreach path [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
        -sort_by_slack] {
    set depth 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} { incr depth }
    }
    line [format "  %7.1f %3d  %s -> %s" [get_property $path slack] $depth \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

report_checks -path_delay $side -fields {fanout cap slew} -digits 1
