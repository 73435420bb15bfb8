# Markers of a detailed route, read from its -output_drc report, and a test of each
# against the written database. Sourced by eco.tcl and by tests/cases/eco_markers.tcl.
#
# In route-3 the ECO stage's router kept reporting three M3 spacing markers at the
# former pin positions of scan flops that the stage had moved off a supply strap,
# for 60 passes and three rounds. The database that it wrote had no shape of the
# named nets there, and a detailed route of that database in a new session reported
# none of them. A marker counts as live when a shape of one of its signal nets, a wire,
# a via or a pin on the marker's layer, lies within REACH of the marker's box in the
# database; the others are listed as stale. A marker with no signal net among its
# sources counts as live.

namespace eval markers {
  # dbu; the marker box is the gap between the two shapes, so a live shape touches it
  variable reach 20
}

# each marker as {sources layer x0 y0 x1 y1}, sources as dbNet objects, box in microns
proc read_markers {path} {
  set block [ord::get_db_block]
  set markers {}
  set sources {}
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*srcs:} $line]} {
      set sources {}
      foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        if {[info exists ::renamed_nets] && [dict exists $::renamed_nets $name]} {
          set name [dict get $::renamed_nets $name]
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          error "markers: marker net $name is not in the database"
        }
        lappend sources $net
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $sources $layer $x0 $y0 $x1 $y1]
    } elseif {[regexp {bbox =} $line]} {
      error "markers: unparsed line in $path: $line"
    }
  }
  close $stream
  return $markers
}

proc signal_nets {markers} {
  set nets [dict create]
  foreach marker $markers {
    foreach net [lindex $marker 0] {
      if {![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# 1 when box a (x0 y0 x1 y1) lies within d of box b
proc markers::near {a b d} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 + $d && $ax1 >= $bx0 - $d && $ay0 <= $by1 + $d && $ay1 >= $by0 - $d}]
}

# 1 when the net has a wire, via or pin shape on the layer within reach of the box (dbu)
proc markers::net_near {net layer box} {
  variable reach
  set tech [ord::get_db_tech]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set dec [odb::dbWireDecoder]
    $dec begin $wire
    set current ""
    set prev {}
    while {1} {
      set op [$dec next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION ||
          $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
        set current [[$dec getLayer] getName]
        set prev {}
      } elseif {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [$dec getPoint] 0 1]
        if {$current eq $layer} {
          set half [expr {[[$tech findLayer $current] getWidth] / 2}]
          set from [expr {$prev eq {} ? $point : $prev}]
          set seg [list [expr {min([lindex $from 0], [lindex $point 0]) - $half}] \
                       [expr {min([lindex $from 1], [lindex $point 1]) - $half}] \
                       [expr {max([lindex $from 0], [lindex $point 0]) + $half}] \
                       [expr {max([lindex $from 1], [lindex $point 1]) + $half}]]
          if {[near $seg $box $reach]} {
            return 1
          }
        }
        set prev $point
      } elseif {$op == $::odb::dbWireDecoder_TECH_VIA || $op == $::odb::dbWireDecoder_VIA} {
        set via [expr {$op == $::odb::dbWireDecoder_TECH_VIA ? [$dec getTechVia] : [$dec getVia]}]
        if {$prev eq {}} {
          error "markers: a via of [$net getName] without a point"
        }
        lassign $prev px py
        foreach shape [$via getBoxes] {
          set shape_layer [$shape getTechLayer]
          if {$shape_layer ne "NULL" && [$shape_layer getName] eq $layer} {
            set cut [list [expr {$px + [$shape xMin]}] [expr {$py + [$shape yMin]}] \
                         [expr {$px + [$shape xMax]}] [expr {$py + [$shape yMax]}]]
            if {[near $cut $box $reach]} {
              return 1
            }
          }
        }
        set bottom [[$via getBottomLayer] getName]
        set current [expr {$current eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
      } elseif {$op == $::odb::dbWireDecoder_RECT} {
        # a patch, at most 23 nm from its point on this kit
        if {$current eq $layer && $prev ne {}} {
          lassign $prev px py
          if {[near [list [expr {$px - 30}] [expr {$py - 30}] [expr {$px + 30}] [expr {$py + 30}]] $box $reach]} {
            return 1
          }
        }
      }
    }
  }
  # pins: the pin's whole box counts when any of its shapes is on the layer
  foreach iterm [$net getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set shape_layer [$shape getTechLayer]
        if {$shape_layer ne "NULL" && [$shape_layer getName] eq $layer} {
          set bbox [$iterm getBBox]
          if {[near [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] $box $reach]} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# splits markers into {live stale}
proc classify_markers {markers} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set live {}
  set stale {}
  foreach marker $markers {
    lassign $marker sources layer x0 y0 x1 y1
    set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    set signals 0
    set found 0
    foreach net $sources {
      if {[$net isSpecial]} {
        continue
      }
      incr signals
      if {[markers::net_near $net $layer $box]} {
        set found 1
        break
      }
    }
    if {$signals == 0 || $found} {
      lappend live $marker
    } else {
      lappend stale $marker
    }
  }
  return [list $live $stale]
}

proc marker_text {marker} {
  lassign $marker sources layer x0 y0 x1 y1
  set names {}
  foreach net $sources {
    lappend names [$net getName]
  }
  return "[join $names {, }] at ($x0, $y0) - ($x1, $y1) on $layer"
}
