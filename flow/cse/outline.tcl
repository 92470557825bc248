# Outline of the cse top, derived from the tile's size
#   tclsh outline.tcl cse_tile.lef die|core   prints DIE_AREA or CORE_AREA for the flow

namespace eval cse_outline {
  variable channel 10.0
  variable margin 2.16
  variable strip_height 60.48

  # Tile origins stay on a common multiple of the site (0.054 x 0.27) and of the
  # M4/M5 track pitch (0.048), so every tile's pins land on the top's tracks.
  variable grid_x 0.432
  variable grid_y 2.16

  proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
  }

  proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
  }

  # All figures in um: die, core, tile pitch and the origin of each tile
  proc compute {tile_width tile_height} {
    variable channel
    variable margin
    variable strip_height
    variable grid_x
    variable grid_y

    set pitch_x [snap_down [expr {$tile_width + $channel}] $grid_x]
    set pitch_y [snap_down [expr {$tile_height + $channel}] $grid_y]
    set die_width [snap_up [expr {2 * $margin + 3 * $pitch_x + $tile_width}] $grid_x]
    set die_height [snap_up [expr {$strip_height + $pitch_y + $tile_height + $margin}] $grid_y]

    set tiles {}
    foreach row {0 1} {
      foreach column {0 1 2 3} {
        set x [expr {$margin + $column * $pitch_x}]
        set y [expr {$strip_height + $row * $pitch_y}]
        dict set tiles u_tile_r${row}c${column} [list $x $y]
      }
    }

    return [dict create \
      die [list 0 0 $die_width $die_height] \
      core [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
      pitch [list $pitch_x $pitch_y] \
      channel [list [expr {$pitch_x - $tile_width}] [expr {$pitch_y - $tile_height}]] \
      strip [list $margin $margin [expr {$die_width - $margin}] $strip_height] \
      tiles $tiles]
  }

  proc lef_size {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp {MACRO\s+cse_tile\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
      error "no SIZE for cse_tile in $path"
    }
    return [list $width $height]
  }
}

if {[info exists argv0] && [file tail $argv0] eq [file tail [info script]]} {
  lassign $argv lef what
  set outline [cse_outline::compute {*}[cse_outline::lef_size $lef]]
  if {$what ni {die core}} {
    error "usage: outline.tcl LEF die|core"
  }
  puts [join [lmap value [dict get $outline $what] {format %.3f $value}]]
}
