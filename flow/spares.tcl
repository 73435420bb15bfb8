set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# spare group: one tie cell and twelve gates
# AO22 with an inverter on its select stands in for a multiplexer, which the library lacks.
# The x1 sizes are taken because every *xp* and *x1p* cell is dont-use.
set spare_masters {
  INVx2_ASAP7_75t_L INVx2_ASAP7_75t_L
  BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_L
  NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L
  NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
  AOI21x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L
  AOI22x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
}
set tie_master TIELOx1_ASAP7_75t_L
set spare_share 0.008
set smallest_unit 50

# unit cells by instance name
# Most gates of the flat netlist carry no unit in their names, so a unit's place is taken
# from its named cells, mainly its registers, which sit among its logic after placement.
set units [dict create]
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$inst isPlaced]} {
    continue
  }
  incr cell_count
  if {[regexp {^u_([^.]+)\.} [$inst getName] -> unit]} {
    set box [$inst getBBox]
    dict lappend units $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set named 0
dict for {unit members} $units {
  if {[llength $members] < $smallest_unit} {
    dict unset units $unit
  } else {
    incr named [llength $members]
  }
}
if {$named == 0} {
  error "spares: no unit found from instance names"
}
set group_total [expr {round($cell_count * $spare_share / [llength $spare_masters])}]

# a unit with several groups is cut in halves across its longer side, in proportion
proc bisect {members parts} {
  if {$parts <= 1} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $members]
  set first [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $first / $parts}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $first] \
                 [bisect [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

# keep-outs: macros with their halos
set keep_outs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margins {0 0 0 0}
  if {$halo ne "NULL"} {
    set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lappend keep_outs [list [expr {[$box xMin] - [lindex $margins 0]}] [expr {[$box yMin] - [lindex $margins 1]}] \
    [expr {[$box xMax] + [lindex $margins 2]}] [expr {[$box yMax] + [lindex $margins 3]}]]
}

# rows and sites
set core [$block getCoreArea]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set row_height [[$first_row getSite] getHeight]
set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

# A group whose centre falls near a macro goes to the nearest spot clear of every keep-out,
# searched in square rings of two rows around the centre.
proc on_grid {value step origin} {
  return [expr {$origin + $step * int(round(($value - $origin) / double($step)))}]
}

proc is_clear {x y width height} {
  global core keep_outs
  if {$x < [$core xMin] || $y < [$core yMin] || $x + $width > [$core xMax] || $y + $height > [$core yMax]} {
    return 0
  }
  foreach box $keep_outs {
    lassign $box x0 y0 x1 y1
    if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

proc clear_spot {x y width height} {
  global core site_width row_height
  if {[is_clear $x $y $width $height]} {
    return [list $x $y]
  }
  set step [expr {2 * $row_height}]
  set columns [expr {$step / $site_width}]
  set limit [expr {max([$core dx], [$core dy]) / $step}]
  for {set ring 1} {$ring <= $limit} {incr ring} {
    set found {}
    for {set i -$ring} {$i <= $ring} {incr i} {
      foreach {dx dy} [list $i -$ring $i $ring -$ring $i $ring $i] {
        set spot_x [expr {$x + $dx * $columns * $site_width}]
        set spot_y [expr {$y + $dy * $step}]
        if {[is_clear $spot_x $spot_y $width $height]} {
          lappend found [list $spot_x $spot_y [expr {$dx * $dx + $dy * $dy}]]
        }
      }
    }
    if {[llength $found]} {
      return [lrange [lindex [lsort -integer -index 2 $found] 0] 0 1]
    }
  }
  error "spares: no room outside the macro keep-outs near ($x, $y)"
}

# ties and supplies
set vdd [$block findNet VDD]
set vss [$block findNet VSS]
if {$vdd eq "NULL" || $vss eq "NULL"} {
  error "spares: no VDD or VSS net"
}

proc new_cell {master name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "spares: could not create $name"
  }
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER {$iterm connect [$block findNet VDD]}
      GROUND {$iterm connect [$block findNet VSS]}
    }
  }
  return $inst
}

# group size, the tie cell and the gates in three rows
set spare_rows 3
set per_row [expr {int(ceil(([llength $spare_masters] + 1) / double($spare_rows)))}]
set widths [lmap master [concat $tie_master $spare_masters] {[[ord::get_db] findMaster $master] getWidth}]
set group_width 0
for {set start 0} {$start < [llength $widths]} {incr start $per_row} {
  set group_width [expr {max($group_width, [tcl::mathop::+ {*}[lrange $widths $start [expr {$start + $per_row - 1}]]])}]
}
set group_height [expr {$spare_rows * $row_height}]

# groups at the centre of each part of a unit
set spare_count 0
set spare_area 0.0
set group_count 0
set moved_groups 0
foreach unit [lsort [dict keys $units]] {
  set members [dict get $units $unit]
  set groups [expr {max(1, round($group_total * [llength $members] / double($named)))}]
  set index 0
  set group 0
  foreach part [bisect $members $groups] {
    set xs [lmap member $part {lindex $member 0}]
    set ys [lmap member $part {lindex $member 1}]
    set wanted [list \
      [on_grid [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - $group_width / 2}] $site_width [$core xMin]] \
      [on_grid [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - $group_height / 2}] $row_height [$core yMin]]]
    lassign [clear_spot {*}$wanted $group_width $group_height] x0 y0
    if {[list $x0 $y0] ne $wanted} {
      incr moved_groups
    }

    # The tie net takes a suffix: a net named as a cell is renamed before any netlist is written.
    set tie [new_cell $tie_master spare_${unit}_tie_$group]
    set tie_net [odb::dbNet_create $block spare_${unit}_tie_${group}_net]
    [$tie findITerm L] connect $tie_net
    set cells [list $tie]
    foreach master $spare_masters {
      set inst [new_cell $master spare_${unit}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
      set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight]) / ($dbu * $dbu)}]
      incr spare_count
      incr index
    }

    set x $x0
    set y $y0
    set column 0
    foreach inst $cells {
      if {[dict exists $row_orient $y]} {
        $inst setOrient [dict get $row_orient $y]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [[$inst getMaster] getWidth]}]
      if {[incr column] == $per_row} {
        set column 0
        set x $x0
        set y [expr {$y + $row_height}]
      }
    }

    # Repair must leave the group alone. A dont_touch cell is skipped by global_connect,
    # so its supply pins are connected when it is made, and an ECO clears the flag before
    # it rewires a spare.
    foreach inst $cells {
      $inst setDoNotTouch 1
    }
    $tie_net setDoNotTouch 1
    incr group
    incr group_count
  }
}
puts [format "spares: %d cells in %d groups over %d units, %.1f um2, %.2f%% of %d placed cells, %d groups moved off keep-outs" \
  $spare_count $group_count [dict size $units] $spare_area [expr {100.0 * $spare_count / $cell_count}] $cell_count $moved_groups]
