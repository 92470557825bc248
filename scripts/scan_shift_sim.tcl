# Netlist of a placed database for the scan shift simulation
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# Physical-only cells have no signal pins and no simulation model
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    if {[$master isBlock]} {
        continue
    }
    set signals [lsearch -all -inline -not -regexp [lmap mterm [$master getMTerms] {$mterm getSigType}] {POWER|GROUND}]
    if {![llength $signals]} {
        lappend physical [$master getName]
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "netlist written: [llength [$block getInsts]] instances, physical-only masters left out: [join $physical {, }]"
