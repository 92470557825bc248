# Checks on a globally placed database and its constraints, at the slow corner
# CHECK_ODB names the database and CHECK_SDC the constraint files, read in order.
foreach library $::env(SLOW_LIB_FILES) { read_liberty $library }
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures {}

# Constraints that match nothing
# Every warning or error while the SDC is read counts, since OpenSTA only warns when a pattern
# finds no object.
utl::teeStringBegin
foreach sdc $::env(CHECK_SDC) { read_sdc $sdc }
set messages [utl::teeStringEnd]
foreach message [split $messages \n] {
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $message]} {
        lappend failures "sdc: $message"
    }
}

# Unconstrained endpoints, missing delays, clocks and loops
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
utl::teeStringBegin
set clean [check_setup -verbose]
set messages [utl::teeStringEnd]
if {!$clean} {
    lappend failures "check_setup: [string trim $messages]"
}

# Macros
# Each must be placed and fixed, inside the core, on the manufacturing grid, unrotated (rows of
# ASAP7 macros keep their layers' directions only in R0, R180, MX and MY) and clear of the others.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    if {[$macro getOrient] ni {R0 R180 MX MY}} {
        lappend failures "macro $name is turned [$macro getOrient]"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
            && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# Supplies
# Every supply pin of every instance must sit on a supply net of its own kind, and every supply
# net needs pins of the block and a grid.
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            if {[incr unconnected] <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
            }
        }
    }
}
if {$unconnected > 10} {
    lappend failures "[expr {$unconnected - 10}] more supply pins are not on a supply net"
}
set supplies 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { continue }
    incr supplies
    if {![llength [$net getBTerms]]} { lappend failures "supply net [$net getName] has no pins" }
    if {![llength [$net getSWires]]} { lappend failures "supply net [$net getName] has no grid" }
}
if {$supplies < 2} {
    lappend failures "only $supplies supply nets"
}

if {[llength $failures]} {
    foreach failure $failures { puts "CHECK FAIL $failure" }
    utl::error FLW 930 "[llength $failures] CI checks failed on $::env(CHECK_ODB)"
}
puts "CHECK PASS: constraints, check_setup, [llength $macros] macros and $supplies supply nets"
