# Placement summary: setup at SS, hold at FF, area, cells and threshold mix
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) { read_liberty -corner slow $library }
foreach library $::env(FAST_LIB_FILES) { read_liberty -corner fast $library }
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(CSE_TILE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(CSE_TILE_REPORT) w]
proc line {text} {
    upvar #0 report report
    puts $report $text
    puts $text
}

# Slack
foreach {scene side label} {slow max setup fast min hold} {
    set corner [sta::find_scene $scene]
    line [format "%s at %s: worst %.1f ps, total %.1f ps" $label $scene \
        [expr {[sta::worst_slack_scene $corner $side] * 1e12}] \
        [expr {[sta::total_negative_slack_scene_cmd $corner $side] * 1e12}]]
}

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
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / $micron / $micron}]
    if {[$master getType] ne "CORE"} { continue }
    incr cells
    set name [$master getName]
    if {[string match *_SL $name]} { incr slvt }
    if {[string match SDFH* $name]} { incr flops }
    if {[regexp {^(BUF|INV|HB)} $name]} { incr buffers }
}
line [format "core %.1f um2, cells %.1f um2, utilization %.1f%%" $core_area $area \
    [expr {100 * $area / $core_area}]]
line [format "cells %d (scan flops %d, buffers and inverters %d), SLVT %d (%.1f%%)" \
    $cells $flops $buffers $slvt [expr {100.0 * $slvt / $cells}]]

# Worst paths with their logic depth
line "worst setup paths at slow: slack, cells on the path, start, end"
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 15 \
        -endpoint_path_count 1 -sort_by_slack] {
    set depth 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} { incr depth }
    }
    line [format "  %7.1f %3d  %s -> %s" [expr {[get_property $path slack]}] $depth \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
line "worst hold paths at fast: slack, start, end"
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 5 \
        -endpoint_path_count 1 -sort_by_slack] {
    line [format "  %7.1f  %s -> %s" [expr {[get_property $path slack]}] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

report_checks -path_delay max -scenes slow -fields {fanout cap slew} -digits 1
