# Setup slack of every port at SS, on the final database with its extracted wires
source $::env(SCRIPTS_DIR)/util.tcl

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
read_sdc $::env(CSE_SDC)
set_propagated_clock [all_clocks]

# One line per port: direction, name, worst slack in ps (none where no path is constrained)
set report [open $::env(CSE_PORT_SLACK) w]
puts $report "mode $::env(CSE_MODE) corner ss database $::env(RESULTS_DIR)/6_final.odb"
foreach port [lsort -dictionary [lmap port [all_inputs -no_clocks] {get_full_name $port}]] {
  set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  set slack [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
  puts $report "input $port $slack"
}
foreach port [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]] {
  set ends [find_timing_paths -to [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  set slack [expr {[llength $ends] ? [format %.1f [get_property [lindex $ends 0] slack]] : "none"}]
  puts $report "output $port $slack"
}
close $report
