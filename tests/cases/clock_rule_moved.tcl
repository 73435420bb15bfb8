# openroad -exit -no_splash tests/cases/clock_rule_moved.tcl, with CASE_DB and CASE_OUT
# (database to write); moves one M5 wire of a net with a non-default rule by one track
# towards a wire of another net two tracks away. The gap becomes the LEF's spacing, which
# misses the rule's, and scripts/check_clock_rule.tcl must fail on the result.
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set layers [dict create]
foreach name {M4 M5 M6} {
  dict set layers $name [$tech findLayer $name]
}
set pitch [[dict get $layers M5] getPitch]
set spacing [[dict get $layers M5] getSpacing]
set window 400

# a wire as a list of paths: {layer type rule points via rects order}, each point {x y ?ext?},
# with the order of points (p), via (v) and patches (r) as read
# The detailed router writes one path for each segment and each via, which this relies on.
# The decoder gives no patch rectangle to Tcl, so patches are read from the wire's own
# codes: a rectangle code (14) and its three operands, in the decoder's order.
proc read_wire {net} {
  set wire [$net getWire]
  set patches {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
    }
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set paths {}
  set path {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_PATH} {
      if {[llength $path]} {
        lappend paths $path
      }
      set path [list [$decoder getLayer] [$decoder getWireType] NULL {} NULL {} {}]
    } elseif {$op == $::odb::dbWireDecoder_RULE} {
      lset path 2 [$decoder getRule]
    } elseif {$op == $::odb::dbWireDecoder_POINT} {
      lset path 3 [concat [lindex $path 3] [list [$decoder getPoint]]]
      lset path 6 [concat [lindex $path 6] p]
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lset path 3 [concat [lindex $path 3] [list [$decoder getPoint_ext]]]
      lset path 6 [concat [lindex $path 6] p]
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      if {[lindex $path 4] ne "NULL"} {
        return {}
      }
      lset path 4 [$decoder getTechVia]
      lset path 6 [concat [lindex $path 6] v]
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      if {[llength $patches] == 0} {
        return {}
      }
      lset path 5 [concat [lindex $path 5] [list [lindex $patches 0]]]
      lset path 6 [concat [lindex $path 6] r]
      set patches [lrange $patches 1 end]
    } else {
      # junctions, block vias and terminal marks are not written by the router
      return {}
    }
  }
  if {[llength $path]} {
    lappend paths $path
  }
  if {[llength $patches]} {
    return {}
  }
  return $paths
}

proc raw_wire {net} {
  set wire [$net getWire]
  set codes {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend codes [$wire getOpcode $index] [$wire getData $index]
  }
  return $codes
}

proc write_wire {net paths} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [$net getWire]
  foreach path $paths {
    lassign $path layer type rule points via rects order
    if {$rule ne "NULL"} {
      $encoder newPath $layer $type $rule
    } else {
      $encoder newPath $layer $type
    }
    foreach step $order {
      if {$step eq "p"} {
        $encoder addPoint {*}[lindex $points 0]
        set points [lrange $points 1 end]
      } elseif {$step eq "v"} {
        $encoder addTechVia $via
      } else {
        $encoder addRect {*}[lindex $rects 0]
        set rects [lrange $rects 1 end]
      }
    }
  }
  $encoder end
}

# boxes of a wire by layer name: {layer x0 y0 x1 y1}
proc wire_boxes {paths} {
  set boxes {}
  foreach path $paths {
    lassign $path layer type rule points via rects order
    set width [expr {$rule ne "NULL" ? [$rule getWidth] : [$layer getWidth]}]
    set half [expr {$width / 2}]
    if {[llength $points] == 2} {
      lassign [lindex $points 0] xa ya exta
      lassign [lindex $points 1] xb yb extb
      set exta [expr {max($half, $exta eq "" ? 0 : $exta, $extb eq "" ? 0 : $extb)}]
      set extb $exta
      if {$ya == $yb} {
        lappend boxes [list [$layer getName] [expr {min($xa, $xb) - $exta}] [expr {$ya - $half}] [expr {max($xa, $xb) + $extb}] [expr {$ya + $half}]]
      } else {
        lappend boxes [list [$layer getName] [expr {$xa - $half}] [expr {min($ya, $yb) - $exta}] [expr {$xa + $half}] [expr {max($ya, $yb) + $extb}]]
      }
    }
    if {[llength $points] >= 1} {
      lassign [lindex $points end] x y
      if {$via ne "NULL"} {
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
      set rect_layer [expr {$via ne "NULL" && [lsearch $order v] < [lsearch $order r] ? [$via getTopLayer] : $layer}]
      foreach rect $rects {
        lassign $rect dx0 dy0 dx1 dy1
        lappend boxes [list [$rect_layer getName] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
      }
    }
  }
  return $boxes
}

proc overlaps {a b gap} {
  lassign $a layer_a ax0 ay0 ax1 ay1
  lassign $b layer_b bx0 by0 bx1 by1
  return [expr {$layer_a eq $layer_b && $ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap}]
}

# shapes of all nets on the layers that the move touches, in buckets of 2 um
set bucket 2000
set index_layers {M4 V4 M5 V5 M6}
proc add_shape {box owner} {
  lassign $box name x0 y0 x1 y1
  if {$name ni $::index_layers} {
    return
  }
  for {set i [expr {$x0 / $::bucket}]} {$i <= $x1 / $::bucket} {incr i} {
    for {set j [expr {$y0 / $::bucket}]} {$j <= $y1 / $::bucket} {incr j} {
      dict lappend ::shapes "$i $j" [concat $box [list $owner]]
    }
  }
}
set shapes [dict create]
foreach net [$block getNets] {
  if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach box [wire_boxes [read_wire $net]] {
    add_shape $box [$net getName]
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        foreach name $index_layers {
          add_shape [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]] supply
        }
      } else {
        add_shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] supply
      }
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    foreach name $index_layers {
      add_shape [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]] macro
    }
  }
}

# shapes of other nets, supplies and macros in a box
proc shapes_near {own x0 y0 x1 y1} {
  set found {}
  for {set i [expr {$x0 / $::bucket}]} {$i <= $x1 / $::bucket} {incr i} {
    for {set j [expr {$y0 / $::bucket}]} {$j <= $y1 / $::bucket} {incr j} {
      if {![dict exists $::shapes "$i $j"]} {
        continue
      }
      foreach shape [dict get $::shapes "$i $j"] {
        if {[lindex $shape 5] ne [$own getName] && [overlaps $shape [list [lindex $shape 0] $x0 $y0 $x1 $y1] 0]} {
          lappend found $shape
        }
      }
    }
  }
  return [lsort -unique $found]
}

# paths of the wire other than the run with a shape over the point
proc paths_at {paths run x y} {
  set found {}
  for {set index 0} {$index < [llength $paths]} {incr index} {
    set points [lindex $paths $index 3]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    if {$index != $run && [tcl::mathfunc::min {*}$xs] <= $x && [tcl::mathfunc::max {*}$xs] >= $x &&
        [tcl::mathfunc::min {*}$ys] <= $y && [tcl::mathfunc::max {*}$ys] >= $y} {
      lappend found $index
    }
  }
  return $found
}

# the M5 run to move
set chosen ""
foreach net [$block getNets] {
  if {$chosen ne "" || [$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  set paths [read_wire $net]
  if {[llength $paths] == 0} {
    continue
  }
  set index -1
  foreach path $paths {
    incr index
    if {$chosen ne ""} {
      break
    }
    lassign $path layer type rule points via rects
    if {[$layer getName] ne "M5" || [llength $points] != 2 || $via ne "NULL" || [llength $rects]} {
      continue
    }
    lassign [lindex $points 0] x ya
    lassign [lindex $points 1] xb yb
    if {$x != $xb || abs($yb - $ya) < 1000} {
      continue
    }
    set y0 [expr {min($ya, $yb)}]
    set y1 [expr {max($ya, $yb)}]

    # Each end may hold only vias to M4 or M6 and horizontal M4 or M6 wires that end
    # there and are longer than the shift, so that the moved run stays connected.
    set movable 1
    set end_indices {}
    foreach y [list $y0 $y1] {
      foreach other [paths_at $paths $index $x $y] {
        lassign [lindex $paths $other] other_layer - - other_points other_via other_rects
        set name [$other_layer getName]
        if {[llength $other_rects] || $name ni {M4 M5 M6}} {
          set movable 0
        } elseif {$other_via ne "NULL"} {
          lassign [lindex $other_points 0] vx vy
          if {$vx != $x || $vy != $y || [[$other_via getTopLayer] getName] ni {M5 M6} || ($name eq "M5" && [[$other_via getTopLayer] getName] ne "M6")} {
            set movable 0
          }
        } elseif {$name eq "M5"} {
          set movable 0
        } else {
          lassign [lindex $other_points 0] ax ay
          lassign [lindex $other_points 1] bx by
          if {$ay != $y || $by != $y || ($ax != $x && $bx != $x) || abs($bx - $ax) <= $pitch} {
            set movable 0
          }
        }
        lappend end_indices $other
      }
    }
    # nothing else of the net may meet the run between its ends
    foreach path $paths {
      foreach point [lindex $path 3] {
        lassign $point px py
        if {$px == $x && $py > $y0 && $py < $y1} {
          set movable 0
        }
      }
    }
    if {!$movable} {
      continue
    }

    # a wire of another net two tracks away beside the run, and room on the track between
    set near [shapes_near $net [expr {$x - 3 * $pitch}] [expr {$y0 - $window}] [expr {$x + 3 * $pitch}] [expr {$y1 + $window}]]
    foreach side {-1 1} {
      if {$chosen ne ""} {
        break
      }
      set neighbour ""
      foreach shape $near {
        lassign $shape name sx0 sy0 sx1 sy1 owner
        if {$name eq "M5" && $owner ni {supply macro} && ($sx0 + $sx1) / 2 == $x + 2 * $side * $pitch &&
            min($sy1, $y1) - max($sy0, $y0) >= 500} {
          set neighbour $owner
        }
      }
      if {$neighbour eq ""} {
        continue
      }
      set dx [expr {$side * $pitch}]
      set moved [lrange $paths 0 end]
      foreach other [concat $index $end_indices] {
        set points {}
        foreach point [lindex $moved $other 3] {
          lassign $point px py
          if {$px == $x && ($py == $y0 || $py == $y1 || $other == $index)} {
            lset point 0 [expr {$px + $dx}]
          }
          lappend points $point
        }
        lset moved $other 3 $points
      }
      # the moved shapes may come no closer than the LEF's spacing to anything but the neighbour
      set clear 1
      set old_boxes [wire_boxes [lmap other [concat $index $end_indices] {lindex $paths $other}]]
      foreach box [wire_boxes [lmap other [concat $index $end_indices] {lindex $moved $other}]] {
        foreach shape $near {
          set gap [[$tech findLayer [lindex $shape 0]] getSpacing]
          if {[lindex $shape 5] eq $neighbour && [lindex $shape 0] eq "M5"} {
            set gap [expr {$gap - 1}]
          }
          if {[overlaps $box $shape $gap]} {
            set clear 0
          }
        }
      }
      if {$clear} {
        set chosen [list $net $index $x $y0 $y1 $dx $neighbour]
        # the wire written back unchanged must give the same codes, or the move is not trusted
        set before [raw_wire $net]
        write_wire $net $paths
        if {[raw_wire $net] ne $before} {
          error "clock_rule_moved: [$net getName] does not read and write back unchanged"
        }
        write_wire $net $moved
      }
    }
  }
}
if {$chosen eq ""} {
  error "clock_rule_moved: no M5 wire of a net with a non-default rule could be moved beside a neighbour"
}
lassign $chosen net index x y0 y1 dx neighbour
set dbu [$block getDbUnitsPerMicron]
puts [format "clock_rule_moved: M5 wire of %s at x %.3f um, y %.3f to %.3f um, moved %+d dbu, %d dbu from %s" \
  [$net getName] [expr {double($x) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] $dx $spacing $neighbour]

write_db $::env(CASE_OUT)
