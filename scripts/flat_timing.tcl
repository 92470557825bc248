# Flat timing of cse, with every tile instance linked from the tile's own netlist and parasitics

set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Inputs
set corner [setting FLAT_CORNER ss]
set mode [setting FLAT_MODE func]
set top_netlist [setting FLAT_TOP_NETLIST $root/build/cse/results/asap7/cse/base/6_final.v]
set top_spef [setting FLAT_TOP_SPEF $root/build/cse/results/asap7/cse/base/6_final.spef]
set tile_netlist [setting FLAT_TILE_NETLIST $root/build/cse_tile/results/asap7/cse_tile/base/6_final.v]
set tile_spef [setting FLAT_TILE_SPEF $root/build/cse_tile/results/asap7/cse_tile/base/6_final.spef]
set liberty [setting FLAT_LIBERTY ""]
set sdc [setting FLAT_SDC $root/constraints/cse.sdc]
set extra [setting FLAT_EXTRA ""]
set result [setting FLAT_RESULT $root/build/checks/flat_timing/${corner}_$mode.txt]

if {$corner ni {ss ff}} {
    error "flat timing: corner $corner is neither ss nor ff"
}
if {$mode ni {func shift}} {
    error "flat timing: mode $mode is neither func nor shift"
}
if {![llength $liberty]} {
    error "flat timing: no Liberty files given (FLAT_LIBERTY)"
}
foreach file [concat [list $top_netlist $top_spef $tile_netlist $tile_spef $sdc] $extra $liberty] {
    if {![file readable $file]} {
        error "flat timing: $file is missing"
    }
}

# The tile's own timing view would shadow its netlist.
foreach file $liberty {
    if {[string match cse_tile* [file tail $file]]} {
        error "flat timing: $file is a tile view, which the flat run must not read"
    }
}

# Setup is checked at SS and hold at FF
set side [dict get {ss max ff min} $corner]
set check [dict get {ss setup ff hold} $corner]

file mkdir [file dirname $result]
set out [open $result.partial w]
puts $out "session $corner $mode"
foreach {name file} [list top_netlist $top_netlist top_spef $top_spef tile_netlist $tile_netlist \
                         tile_spef $tile_spef sdc $sdc] {
    puts $out "input $name [file normalize $file]"
}
foreach file $extra {
    puts $out "input extra [file normalize $file]"
}
puts $out "liberty [llength $liberty] files"

# Libraries and netlists
suppress_msg 1212
foreach file $liberty {
    read_liberty $file
}
read_verilog $top_netlist
read_verilog $tile_netlist
link_design cse

set tiles {}
foreach instance [get_cells *] {
    if {[get_property $instance ref_name] eq "cse_tile"} {
        lappend tiles [get_full_name $instance]
    }
}
set tiles [lsort $tiles]
set expected {}
foreach row {0 1} {
    foreach column {0 1 2 3} {
        lappend expected u_tile_r${row}c$column
    }
}
if {$tiles ne $expected} {
    error "flat timing: tile instances are {$tiles}, expected {$expected}"
}
foreach tile $tiles {
    if {[[get_cells $tile] is_leaf]} {
        error "flat timing: $tile did not link to the tile's netlist"
    }
}
puts $out "tiles $tiles"

# Leaf cells without a timing model
# Tap, filler and decap cells carry no Liberty model and are linked as empty boxes. Any other
# empty box is a link error.
set physical 0
foreach instance [get_cells -hierarchical *] {
    if {![$instance is_leaf] || [$instance liberty_cell] ne "NULL"} {
        continue
    }
    set cell [get_property $instance ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        error "flat timing: [get_full_name $instance] ($cell) has no timing model"
    }
    incr physical
}
puts $out "physical_only $physical"

# Parasitics
# SPEF lines that name a pin missing from the netlist are not listed one by one. Their nets show
# up in the annotation report below.
suppress_msg 1652
read_spef $top_spef
foreach tile $tiles {
    read_spef -path $tile $tile_spef
}

# Mode and constraints
# cse.sdc takes its port budgets from the propagated clock, so the tree counts as built.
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

# Annotation by level
# A driver whose output has no net (the tree's dummy loads) needs no parasitics.
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
foreach scope [concat top $tiles] {
    set missing($scope,unannotated) 0
    set missing($scope,partial) 0
    set missing($scope,floating) 0
}
set kind ""
foreach line [split $annotation \n] {
    if {[string trim $line] eq ""} {
        continue
    }
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line]} {
        set kind unannotated
        continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line]} {
        set kind partial
        continue
    }
    # The loads of a partly annotated driver follow it, indented one step further.
    if {$kind eq "partial" && [regexp {^  \S} $line]} {
        continue
    }
    if {$kind eq "" || ![regexp {^ (\S+)$} $line -> name]} {
        error "flat timing: annotation report line not understood: $line"
    }
    set scope top
    regexp {^(u_tile_r\dc\d)/} $name -> scope
    if {![info exists missing($scope,$kind)]} {
        error "flat timing: annotation report names $name outside every known level"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [sta::find_pin $name]
    }
    if {$pin eq "" || $pin eq "NULL"} {
        error "flat timing: annotation report names $name, which is no pin"
    }
    if {$kind eq "unannotated" && [$pin net] eq "NULL"} {
        incr missing($scope,floating)
    } else {
        incr missing($scope,$kind)
    }
}
foreach scope [concat top $tiles] {
    puts $out [format "annotation %s unannotated %d partial %d floating %d" $scope \
        $missing($scope,unannotated) $missing($scope,partial) $missing($scope,floating)]
}

# Worst slack of the session
report_checks -path_delay $side -format full_clock_expanded -digits 2
set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
puts $out [format "slack %s all %.2f" $check $worst]

# Startpoint groups
# Every register is a flop of one level, and the SRAMs launch from their clock pins.
set group(ports) [all_inputs -no_clocks]
set group(strip) {}
foreach tile $tiles {
    set group($tile) {}
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[regexp {^(u_tile_r\dc\d)/} $name -> tile]} {
        lappend group($tile) $pin
    } else {
        lappend group(strip) $pin
    }
}
set rams {}
foreach instance [get_cells *] {
    if {[string match fakeram* [get_property $instance ref_name]]} {
        foreach pin [get_pins -of_objects $instance] {
            if {[get_property $pin is_register_clock]} {
                lappend rams $pin
            }
        }
    }
}
if {[llength $rams] != 4} {
    error "flat timing: found [llength $rams] SRAM clock pins, expected 4"
}
set registers [concat $group(strip) {*}[lmap tile $tiles {set group($tile)}]]

# Slack by path class
# For each startpoint group we take the worst path to every endpoint and sort the endpoints by
# level, so every class gets its exact worst slack. The path ends of one search are freed by the
# next, so only names are kept.
foreach class {inside_tile tile_to_tile strip_to_tile tile_to_strip strip ports} {
    set class_slack($class) ""
    set class_violations($class) 0
}
set starts(ports) $group(ports)
set starts(strip) [concat $group(strip) $rams]
foreach tile $tiles {
    set starts($tile) $group($tile)
}
foreach start [concat ports strip $tiles] {
    set pins $starts($start)
    if {![llength $pins]} {
        error "flat timing: startpoint group $start is empty"
    }
    foreach path_end [find_timing_paths -from $pins -path_delay $side -group_path_count 10000000 \
                          -endpoint_path_count 1] {
        set pin [$path_end pin]
        set name [get_full_name $pin]
        set finish strip
        if {[$pin is_top_level_port]} {
            set finish ports
        } else {
            regexp {^(u_tile_r\dc\d)/} $name -> finish
        }
        if {$start eq "ports" || $finish eq "ports"} {
            set class ports
        } elseif {$start eq "strip" && $finish eq "strip"} {
            set class strip
        } elseif {$start eq "strip"} {
            set class strip_to_tile
        } elseif {$finish eq "strip"} {
            set class tile_to_strip
        } elseif {$start eq $finish} {
            set class inside_tile
        } else {
            set class tile_to_tile
        }
        set slack [sta::time_sta_ui [$path_end slack]]
        if {$slack < 0} {
            incr class_violations($class)
        }
        if {$class_slack($class) eq "" || $slack < $class_slack($class)} {
            set class_slack($class) $slack
            set class_start($class) $start
            set class_end($class) $pin
        }
    }
}
set covered ""
foreach class {inside_tile tile_to_tile strip_to_tile tile_to_strip strip ports} {
    if {$class_slack($class) eq ""} {
        puts $out "slack $check $class none"
        continue
    }
    if {$covered eq "" || $class_slack($class) < $covered} {
        set covered $class_slack($class)
    }
    puts $out [format "slack %s %s %.2f violations %d end %s" $check $class $class_slack($class) \
        $class_violations($class) [get_full_name $class_end($class)]]
    puts "Worst $check path, class $class"
    report_checks -from $starts($class_start($class)) -to $class_end($class) \
        -path_delay $side -format full_clock_expanded -digits 2
}

# The classes must hold the session's worst path, or a startpoint group is missing.
if {$covered eq "" || abs($covered - $worst) > 0.01} {
    error "flat timing: worst slack $worst is not in any path class (classes reach $covered)"
}

# Clock arrival
# Late arrival of the rising edge, from the clk pin of the block. A register that the rising
# edge does not reach is counted, not measured.
proc spread {pins} {
    set values {}
    set unclocked 0
    foreach pin $pins {
        set value [get_property $pin arrival_max_rise]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            lappend values $value
        } else {
            incr unclocked
        }
    }
    if {![llength $values]} {
        return "0 unclocked $unclocked none"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    format "%d unclocked %d min %.2f max %.2f mean %.2f" [llength $values] $unclocked \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $mean
}

foreach scope [concat strip $tiles] {
    if {![llength $group($scope)]} {
        error "flat timing: no registers in $scope"
    }
    puts $out "clock registers $scope [spread $group($scope)]"
}
puts $out "clock registers block [spread $registers]"
puts $out "clock sram [spread $rams]"

set insertion ""
foreach pin [concat $registers $rams] {
    set value [get_property $pin arrival_max_rise]
    if {[string is double -strict $value] && abs($value) < 1e6 && ($insertion eq "" || $value > $insertion)} {
        set insertion $value
        set insertion_pin [get_full_name $pin]
    }
}
if {$insertion eq ""} {
    error "flat timing: the rising clock edge reaches no register"
}
puts $out [format "clock insertion %.2f pin %s" $insertion $insertion_pin]

# Tile pin pairs, for the tile model check
# Every pair is a tile pin and the pin at the other end of its top-level net: the receiving
# tile's input, the strip cell that drives or loads it, or the top's driver of rst_n and
# scan_en. Nets on a port and nets tied off at the top are left out. The view run builds
# the same list from the same top netlist.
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

# Leaf pins that stand for a pin: the pin itself, or the loads inside the tile of an input
proc leaf_loads {pin} {
    if {[$pin is_leaf]} {
        return [list $pin]
    }
    set loads {}
    set iterator [[[$pin term] net] pin_iterator]
    while {[$iterator has_next]} {
        set other [$iterator next]
        if {[$other is_leaf] && [$other is_load]} {
            lappend loads $other
        }
    }
    $iterator finish
    return $loads
}

# Every pin that the given pins reach over any timing arc, or nothing past the limit
proc fanout_cone {pins limit} {
    set seen [dict create]
    set queue $pins
    while {[llength $queue]} {
        set pin [lindex $queue end]
        set queue [lreplace $queue end end]
        if {[dict exists $seen $pin]} {
            continue
        }
        dict set seen $pin 1
        if {[dict size $seen] > $limit} {
            return {}
        }
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                lappend queue [[$edges next] to_pin]
            }
            $edges finish
        }
    }
    return [dict keys $seen]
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
    set rise 0.0
    set fall 0.0
    foreach load [leaf_loads $pin] {
        set rise [expr {max($rise, [get_property $load slew_max_rise])}]
        set fall [expr {max($fall, [get_property $load slew_max_fall])}]
    }
    puts $out [format "slew %s rise %.2f fall %.2f" [get_full_name $pin] $rise $fall]
}

set pairs [tile_pairs $tiles]
if {![llength $pairs]} {
    error "flat timing: no tile pin pairs found"
}

# Reset
# rst_n reaches thousands of registers in a tile, so each tile pin gets its own search. A path
# through the tile pin also passes the top's driver, since that is the net's only driver.
foreach pair $pairs {
    lassign $pair section from to
    if {$section eq "rst_n"} {
        write_path $out $pair [worst_end [find_timing_paths -through $to -path_delay $side]]
        write_slew $out $to
    }
}

# Register paths only from here, and scan_en
# The port budgets count from the register that at_mean_arrival picks among the loaded ones,
# which take in the tiles' registers in this run but not behind the tile views, so port paths
# would differ by that alone.
set_false_path -from [lsearch -all -inline -not -exact [all_inputs -no_clocks] [get_ports scan_en]]
set_false_path -to [all_outputs]

# Neighbour, feedthrough and strip pairs
# One search per pin would take about a second each, so the far-end pins go into batches whose
# fanout cones do not overlap. The worst path to each endpoint of a batch then belongs to the
# one pin whose cone holds that endpoint, and the worst over its endpoints is the worst path
# through the pin. The far-end pin's net has one driver, so each of these paths also passes
# the pair's other pin.
set batches {}
foreach pair $pairs {
    lassign $pair section from to
    if {$section in {rst_n scan_en}} {
        continue
    }
    set cone [fanout_cone [leaf_loads $to] 20000]
    if {![llength $cone]} {
        error "flat timing: the fanout of [get_full_name $to] is empty or too large to batch"
    }
    for {set index 0} {$index < [llength $batches]} {incr index} {
        set clash 0
        foreach pin $cone {
            if {[dict exists $owner($index) $pin]} {
                set clash 1
                break
            }
        }
        if {!$clash} {
            break
        }
    }
    if {$index == [llength $batches]} {
        lappend batches {}
        set owner($index) [dict create]
    }
    lset batches $index [concat [lindex $batches $index] [list $pair]]
    foreach pin $cone {
        dict set owner($index) $pin $pair
    }
}

for {set index 0} {$index < [llength $batches]} {incr index} {
    set batch [lindex $batches $index]
    set ends [find_timing_paths -through [lmap pair $batch {lindex $pair 2}] -path_delay $side \
                  -group_path_count 100000000 -endpoint_path_count 1]
    set found [dict create]
    foreach path_end $ends {
        set end [get_property $path_end endpoint]
        if {![dict exists $owner($index) $end]} {
            error "flat timing: [get_full_name $end] ends a path of batch $index outside every cone"
        }
        dict lappend found [dict get $owner($index) $end] $path_end
    }
    foreach pair $batch {
        write_path $out $pair [worst_end [expr {[dict exists $found $pair] ? [dict get $found $pair] : {}}]]
    }
}

# Scan enable
# In shift mode the scan flops' SE pins are released again, so that scan_en is timed to them as
# it is inside the tile view. Its port budget counts from a reference register that the view
# run picks among other registers, so its slack is given as if the port switched at the clock
# source.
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
    set path_end [worst_end [find_timing_paths -through $to -path_delay $side]]
    set offset 0.0
    if {$path_end ne ""} {
        set launch [get_property [lindex [get_property $path_end points] 0] arrival]
        set offset [expr {$side eq "max" ? $launch : -$launch}]
    }
    write_path $out $pair $path_end $offset
    write_slew $out $to
}
puts "tile pin pairs: [llength $pairs], [llength $batches] batches"

puts $out end
close $out
file rename -force $result.partial $result
