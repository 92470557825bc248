# Timing view of the block at one corner with the on-chip variation in its setup and hold arcs
set corner $::env(VIEW_CORNER)
set libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach library $::env($libraries) { read_liberty $library }
read_liberty $::env(CSE_TILE_VIEWS)/cse_tile_$corner.lib
foreach ram {fakeram_256x64 fakeram7_64x256} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$ram.lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Constraints and parasitics as write_views.tcl reads them
set ::clock_tree_built 1
set ::cse_views 1
read_sdc $::env(CSE_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef
set_clock_latency -source 0 [all_clocks]

# Check margin of one input and transition
# write_timing_model sets the derates aside and writes, for each input, the largest data delay
# less capture clock latency plus check time over the registers it reaches (hold the other way
# round). We take the same sum from the constrained paths. Their input delays cancel out of the
# data delay, so they stay as they are.
proc input_margin {port transition side} {
  set margin ""
  set ends [find_timing_paths -${transition}_from $port -path_delay $side \
                -group_path_count 1000000 -endpoint_path_count 1]
  foreach end $ends {
    if {[$end is_output_delay]} {
      continue
    }
    if {!([$end is_check] || [$end is_gated_clock]) || [$end is_path_delay] || [$end is_data_check]} {
      error "derate views: path from [get_full_name $port] to\
             [get_full_name [get_property $end endpoint]] is not a register check"
    }
    set points [get_property $end points]
    set data [expr {[get_property [lindex $points end] arrival] \
                    - [get_property [lindex $points 0] arrival]}]
    set clock [sta::time_sta_ui [$end target_clk_delay]]
    set check [sta::time_sta_ui [$end margin]]
    if {$side eq "max"} {
      set value [expr {$data - $clock + $check}]
    } else {
      set value [expr {$clock - $data + $check}]
    }
    if {$margin eq "" || $value > $margin} {
      set margin $value
    }
  }
  return $margin
}

# Margins with and without the derates
set names {}
foreach port [all_inputs -no_clocks] {
  lappend names [get_full_name $port]
}
set views $::env(CSE_VIEWS)
set margins $views/cse_${corner}_margins.txt
set out [open $margins.partial w]
foreach state {derated nominal} {
  if {$state eq "nominal"} {
    unset_timing_derate
  }
  foreach name [lsort $names] {
    foreach transition {rise fall} {
      foreach {side check} {max setup min hold} {
        set margin [input_margin [get_ports $name] $transition $side]
        if {$margin ne ""} {
          puts $out [format "%s %s %s %s %.5f" $state $name $transition $check $margin]
        }
      }
    }
  }
}
close $out
file rename -force $margins.partial $margins

# Corrected view, and the abstract alongside it
# The tile's script does the editing, since both views come from write_timing_model.
set editor [file join [file dirname [file dirname [file normalize [info script]]]] cse_tile derate_views.py]
set derated_views $::env(CSE_VIEWS_DERATED)
file mkdir $derated_views
exec python3 $editor --view $views/cse_$corner.lib \
  --margins $margins --output $derated_views/cse_$corner.lib >@ stdout 2>@ stderr
if {$corner eq "ss"} {
  file copy -force $views/cse.lef $derated_views/cse.lef
}
