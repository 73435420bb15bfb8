# openroad -exit -no_splash scripts/check_grid.tcl, with FLOW_DB (database) in the environment

# limits of the specification, in percent
set strap_layers {M5 M6 M7}
set strap_limit 20.0
set slvt_limit 35.0

proc stop {message} {
  puts "check_grid: error: $message"
  exit 1
}

set failures 0
set passes 0
proc verdict {name ok detail} {
  global failures passes
  if {$ok} {
    incr passes
    puts [string trimright [format "PASS  %-18s %s" $name $detail]]
  } else {
    incr failures
    puts [string trimright [format "FAIL  %-18s %s" $name $detail]]
  }
}

if {![info exists ::env(FLOW_DB)] || ![file isfile $::env(FLOW_DB)]} {
  stop "FLOW_DB must name an existing file"
}
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(FLOW_DB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# strap shapes of both supplies, by layer
foreach name $strap_layers {
  set straps($name) {}
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    stop "no $net_name net"
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set name [[$box getTechLayer] getName]
      if {$name in $strap_layers} {
        lappend straps($name) $box
      }
    }
  }
}

# Track share of one layer. A shape blocks every track whose minimum-width wire would come
# closer to it than the spacing that the layer's table asks for beside the shape. The core is
# cut into bands wherever a shape starts or ends, so that within a band each track is either
# blocked over its whole length or not at all.
proc strap_share {name} {
  global block core straps dbu
  set layer [[ord::get_db_tech] findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    stop "no track grid on $name"
  }
  if {[$layer getDirection] eq "VERTICAL"} {
    set positions [$grid getGridX]
    set across_low [$core xMin]
    set across_high [$core xMax]
    set along_low [$core yMin]
    set along_high [$core yMax]
  } else {
    set positions [$grid getGridY]
    set across_low [$core yMin]
    set across_high [$core yMax]
    set along_low [$core xMin]
    set along_high [$core xMax]
  }
  set tracks {}
  foreach position $positions {
    if {$position >= $across_low && $position <= $across_high} {
      lappend tracks $position
    }
  }
  if {[llength $tracks] == 0} {
    stop "no $name track inside the core"
  }
  set half_wire [expr {[$layer getMinWidth] / 2.0}]

  # blocked track ranges, each as {first last start end} along the tracks
  set ranges {}
  set edges [list $along_low $along_high]
  set widest 0
  foreach box $straps($name) {
    if {[$layer getDirection] eq "VERTICAL"} {
      lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] low high start end
    } else {
      lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] low high start end
    }
    set start [expr {max($start, $along_low)}]
    set end [expr {min($end, $along_high)}]
    if {$end <= $start || $high < $across_low || $low > $across_high} {
      continue
    }
    set width [expr {$high - $low}]
    set widest [expr {max($widest, $width)}]
    set reach [expr {$half_wire + [$layer getSpacing $width [expr {$end - $start}]]}]
    set first [lsearch -integer -sorted -bisect $tracks [expr {int(ceil($low - $reach))}]]
    if {$first < 0 || [lindex $tracks $first] <= $low - $reach} {
      incr first
    }
    set last [lsearch -integer -sorted -bisect $tracks [expr {int(floor($high + $reach))}]]
    if {$last >= 0 && [lindex $tracks $last] >= $high + $reach} {
      incr last -1
    }
    if {$last >= $first} {
      lappend ranges [list $first $last $start $end]
      lappend edges $start $end
    }
  }
  if {[llength $ranges] == 0} {
    stop "no VDD or VSS strap on $name inside the core"
  }

  set edges [lsort -integer -unique $edges]
  set blocked_length 0.0
  set worst 0
  set worst_at 0
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set band_start [lindex $edges [expr {$index - 1}]]
    set band_end [lindex $edges $index]
    set covering {}
    foreach range $ranges {
      lassign $range first last start end
      if {$start <= $band_start && $end >= $band_end} {
        lappend covering [list $first $last]
      }
    }
    set blocked 0
    set reached -1
    foreach range [lsort -integer -index 0 $covering] {
      lassign $range first last
      set first [expr {max($first, $reached + 1)}]
      if {$last >= $first} {
        incr blocked [expr {$last - $first + 1}]
        set reached $last
      }
    }
    set blocked_length [expr {$blocked_length + $blocked * double($band_end - $band_start)}]
    if {$blocked > $worst} {
      set worst $blocked
      set worst_at [expr {($band_start + $band_end) / 2.0 / $dbu}]
    }
  }
  set count [llength $tracks]
  set mean [expr {100.0 * $blocked_length / ($count * double($along_high - $along_low))}]
  return [list $mean [expr {100.0 * $worst / $count}] $worst_at $count [llength $ranges] [expr {$widest / double($dbu)}]]
}

foreach name $strap_layers {
  lassign [strap_share $name] mean worst worst_at count shapes widest
  set axis [expr {[[[ord::get_db_tech] findLayer $name] getDirection] eq "VERTICAL" ? "y" : "x"}]
  verdict strap_share_$name [expr {$mean <= $strap_limit && $worst <= $strap_limit}] \
    [format "%.1f%% of %d tracks over the core, %.1f%% where most are taken (%s %.1f um), %d shapes up to %.3f um, limit %.0f%%" \
      $mean $count $worst $axis $worst_at $shapes $widest $strap_limit]
}

# SLVT share of the standard cells, by count, without macros, taps, fill and decap
set excluded [dict create macros 0 taps 0 fill 0 decap 0]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr excluded macros
  } elseif {[string match TAPCELL* $name] || [$master getType] eq "CORE_WELLTAP"} {
    dict incr excluded taps
  } elseif {[string match FILL* $name] || [$master getType] eq "CORE_SPACER"} {
    dict incr excluded fill
  } elseif {[string match DECAP* $name]} {
    dict incr excluded decap
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    incr cells
    if {$vt eq "SL"} {
      incr slvt
    }
  } else {
    stop "no threshold voltage known for master $name of [$inst getName]"
  }
}
if {$cells == 0} {
  stop "no standard cell in $::env(FLOW_DB)"
}
set share [expr {100.0 * $slvt / $cells}]
verdict slvt_share [expr {$share <= $slvt_limit}] \
  [format "%.1f%% of %d cells (%d SLVT), limit %.0f%%, without %d macros, %d taps, %d fill and %d decap" \
    $share $cells $slvt $slvt_limit [dict get $excluded macros] [dict get $excluded taps] \
    [dict get $excluded fill] [dict get $excluded decap]]

if {$failures > 0} {
  puts "check_grid: FAIL, $failures of [expr {$passes + $failures}] checks failed"
  exit 1
}
puts "check_grid: PASS, all $passes checks"
