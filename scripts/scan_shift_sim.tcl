# Netlist of a placed database for the scan shift simulation
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Physical-only cells have no signal pins and no simulation model
set physical {}
set macros {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    if {[$master isBlock]} {
        lappend macros $master
        continue
    }
    set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
    if {![llength $signals]} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)

# Macros stay empty, so their outputs float
set stubs [open $::env(STUBS) w]
foreach master $macros {
    set buses [dict create]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} { continue }
        set name [$mterm getName]
        set bit -1
        regexp {^(.*)\[([0-9]+)\]$} $name -> name bit
        set direction [string tolower [$mterm getIoType]]
        if {[dict exists $buses $name]} {
            lassign [dict get $buses $name] direction high
            set bit [expr {max($bit, $high)}]
        }
        dict set buses $name [list $direction $bit]
    }
    set ports [lsort [dict keys $buses]]
    puts $stubs "module [$master getName] ([join $ports {, }]);"
    foreach port $ports {
        lassign [dict get $buses $port] direction high
        set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
        puts $stubs "  $direction $range$port;"
    }
    puts $stubs "endmodule\n"
}
close $stubs
puts "netlist written: [llength [$block getInsts]] instances, physical-only masters left out: [join $physical {, }], macros as empty modules: [join [lmap master $macros {$master getName}] {, }]"
