# Swap every flop for its scan twin
# Each DFFHQN becomes the SDFH of the same drive and threshold voltage, which keeps D, CLK and QN
# and adds SE and SI. The two masters differ in pin count, so odb cannot swap them in place: the
# flop is rebuilt under its own name. SE and SI stay open until global placement has placed the
# flops, so that the placer's own buffering does not string the scan enable pins into a chain.
set block [ord::get_db_block]

proc cell_area {block} {
    set area 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    return [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}]
}

set area_before [cell_area $block]
set swapped 0
set left {}

foreach flop [$block getInsts] {
    # SRAMs and hardened blocks bring their own scan, or none
    if {[[$flop getMaster] isBlock]} { continue }
    set master [[$flop getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])(_ASAP7_75t_[A-Z]+)$} $master -> drive suffix]} {
        # Clock gates are the only other sequential cells allowed
        if {[[$flop getMaster] isSequential] && ![string match ICG* $master]} {
            lappend left "[$flop getName] ($master)"
        }
        continue
    }

    set name [$flop getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$flop findITerm $pin] getNet]
    }
    odb::dbInst_destroy $flop

    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx$drive$suffix] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
    }
    incr swapped
}

if {[llength $left]} {
    utl::error FLW 901 "Sequential cells without a scan twin: [join $left {, }]"
}
if {$swapped == 0} {
    utl::error FLW 902 "No flop was swapped for a scan flop"
}

utl::info FLW 903 [format "Scan swap: %d flops, cell area %.1f um2 before and %.1f um2 after" \
    $swapped $area_before [cell_area $block]]
