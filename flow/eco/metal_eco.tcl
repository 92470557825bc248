# Metal-only ECO round on a routed level
# Reads the signed-off routed database (copied into this build as eco_start.odb), applies the
# patch in ECO_PATCH, routes only the nets that the patch touched and writes 6_1_fill.odb for the
# flow's final stage. The patch language has no command that adds, removes, moves or resizes a
# cell, so the base layers stay as they were.
#
#   net NAME               a new net
#   connect INST PIN NET   INST/PIN leaves its net and joins NET
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set started [clock seconds]
file delete -force $results/eco.done

# The global router rebuilds its state from the routed database first, so that it sees every
# net and connection that the patch makes. A net made before this has no wire and no guide, and
# the detailed router leaves it open.
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
} else {
  source $::env(PLATFORM_DIR)/fastroute.tcl
}
global_route -start_incremental

# Patch
set patch [open $::env(ECO_PATCH)]
set lines [split [read $patch] \n]
close $patch

set touched [dict create]
set used [dict create]
set new_nets {}
set connections 0
set number 0
foreach line $lines {
  incr number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} { continue }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    net {
      if {[llength $words] != 2} { utl::error FLW 950 "ECO patch line $number: net NAME" }
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL"} {
        utl::error FLW 951 "ECO patch line $number: net $name exists already"
      }
      odb::dbNet_create $block $name
      lappend new_nets $name
      dict set touched $name 1
    }
    connect {
      if {[llength $words] != 4} { utl::error FLW 952 "ECO patch line $number: connect INST PIN NET" }
      lassign $words - inst_name pin_name net_name
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} { utl::error FLW 953 "ECO patch line $number: no instance $inst_name" }
      set iterm [$inst findITerm $pin_name]
      if {$iterm eq "NULL"} { utl::error FLW 954 "ECO patch line $number: no pin $inst_name/$pin_name" }
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { utl::error FLW 955 "ECO patch line $number: no net $net_name" }
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        utl::error FLW 956 "ECO patch line $number: $net_name is a supply net"
      }
      set old [$iterm getNet]
      if {$old ne "NULL"} {
        if {[$old getSigType] in {POWER GROUND}} {
          utl::error FLW 957 "ECO patch line $number: $inst_name/$pin_name is on [$old getName]"
        }
        dict set touched [$old getName] 1
      }

      # Spare gates and their tie nets are dont_touch, which odb enforces on every connection
      if {[string match spare_g* $inst_name] && ![dict exists $used $inst_name]} {
        dict set used $inst_name [$inst isDoNotTouch]
        $inst setDoNotTouch 0
      }
      foreach other [list $old $net] {
        if {$other ne "NULL" && [$other isDoNotTouch]} { $other setDoNotTouch 0 }
      }
      if {$old ne "NULL"} { $iterm disconnect }
      $iterm connect $net
      dict set touched $net_name 1
      incr connections
    }
    default {
      utl::error FLW 958 "ECO patch line $number: unknown command [lindex $words 0]"
    }
  }
}
dict for {name held} $used { [$block findInst $name] setDoNotTouch $held }
foreach name [dict keys $touched] {
  if {[string match spare_g*_tie_lo $name]} { [$block findNet $name] setDoNotTouch 1 }
}

# Every touched net with loads needs exactly one driver
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
    utl::error FLW 959 "ECO: net $name has $drivers drivers and $loads loads after the patch"
  }
}
utl::info FLW 960 "ECO: [llength $new_nets] new nets, $connections connections, [dict size $used] spares\
  taken, [dict size $touched] nets to route again"
set list [open $reports/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $list $name }
close $list
set list [open $reports/eco_spares.txt w]
foreach name [lsort [dict keys $used]] { puts $list "$name [[[$block findInst $name] getMaster] getName]" }
close $list

# Incremental routing
# The touched nets lose their wires and get new guides. The detailed router keeps every routed
# net in its first pass and routes the rest.
dict for {name -} $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# The router's last pass is the level's setting ECO_ROUTE_END_ITER.
# In a fresh session the router reads about a hundred M1 and M2 spacing violations between the
# clock nets and the rails at the tile's clock gates on the unchanged release database, and in
# passes 0 and 1 it moves the wires of those clock nets only. From pass 2 on it rips up routed
# nets in the violations' regions: on the tile with M5 straps every 2.7 um pass 2 stopped it with
# DRT-1231 (a flop's scan enable pin without an access point in this session). The tile's patch
# routes clean in passes 0 and 1, so the tile ends after pass 1. At the top two M2 shorts between patch nets and routed streamer nets at abutting
# cells' pins came back after pass 1 on every route, with the routed nets routed again too, so
# the top runs further passes, which may also move wires of nets that the patch did not name
# (counted by sign-off's nets_rerouted; the clock tree's cells, places and sinks stay).
# A violation that names a net or a cell of the patch sends the patch's nets in it back for
# another route, three routes at most, and the others are counted.
set arguments {}
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
if {![info exists ::env(ECO_ROUTE_END_ITER)] || ![string is integer -strict $::env(ECO_ROUTE_END_ITER)]} {
  utl::error FLW 969 "ECO: ECO_ROUTE_END_ITER, the router's last pass, is not set"
}
lappend arguments -droute_end_iter $::env(ECO_ROUTE_END_ITER)

set patched_cells [dict create]
foreach line $lines {
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {[lindex $words 0] eq "connect"} { dict set patched_cells [lindex $words 1] 1 }
}

for {set route 1} {1} {incr route} {
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1 {*}$arguments
  set violations [detailed_route_num_drvs]

  set report [open $reports/eco_route_drc.rpt]
  set own 0
  set total 0
  set again [dict create]
  foreach line [split [read $report] \n] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} { continue }
    incr total
    set mine 0
    foreach source [regexp -all -inline {\S+} $sources] {
      # The report escapes a slash in a flat name, which odb's names leave bare
      set source [string map {\\/ /} $source]
      if {[regexp {^net:(.*)$} $source -> name] && [dict exists $touched $name]} {
        dict set again $name 1
        set mine 1
      } elseif {[regexp {^inst:(.*)$} $source -> name] && [dict exists $patched_cells $name]} {
        foreach iterm [[$block findInst $name] getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [dict exists $touched [$net getName]]} { dict set again [$net getName] 1 }
        }
        set mine 1
      }
    }
    if {$mine} {
      incr own
      utl::warn FLW 963 "ECO: route $route, violation on the patch: $line"
      # The router keeps most routed nets in its passes 0 and 1, so a short or a spacing violation
      # between a patch net and a routed one comes back the same when the patch net alone is
      # routed again. The other signal net goes back with it; rails and clock nets never do.
      foreach source [regexp -all -inline {\S+} $sources] {
        set source [string map {\\/ /} $source]
        if {![regexp {^net:(.*)$} $source -> name] || [dict exists $touched $name]} { continue }
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
        dict set touched $name 1
        dict set again $name 1
        utl::info FLW 968 "ECO: route $route, $name goes back with the patch's net beside it"
      }
    }
  }
  close $report
  if {$total != $violations} {
    utl::error FLW 964 "ECO: the router gave $violations violations and its report lists $total"
  }
  if {$own == 0} { break }
  if {$route == 3} {
    utl::error FLW 961 "ECO: after $route routes, $own violations on the patch's nets and cells"
  }
  utl::info FLW 967 "ECO: route $route left $own violations on the patch, routing [dict size $again]\
    nets again: [join [dict keys $again] {, }]"
  global_route -start_incremental
  foreach name [dict keys $again] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
}
utl::info FLW 965 "ECO: no violation on the patch's nets and cells after $route routes,\
  $violations elsewhere"
check_antennas -report_file $reports/eco_antennas.log

# Every touched net with two pins or more must have come out routed
set unrouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  utl::error FLW 966 "ECO: [llength $unrouted] touched nets have no wire: [join $unrouted {, }]"
}

# Result for the flow's final stage
orfs_write_db $results/6_1_fill.odb
file copy -force $results/eco_start.sdc $results/6_1_fill.sdc
file copy -force $results/eco_start.sdc $results/5_route.sdc
set done [open $results/eco.done w]
puts $done "connections $connections nets [dict size $touched] spares [dict size $used]\
  routes $route router_violations $violations seconds [expr {[clock seconds] - $started}]"
close $done
