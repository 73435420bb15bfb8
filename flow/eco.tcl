# The stage runs three times, each pass in a session of its own. The first repairs the
# routed block (6_2_route) and routes it again, and each later pass repairs whatever the
# pass before shows on its extraction (6_3_1_eco, then 6_3_2_eco), the last writing
# 6_3_eco. A whole route moves every wire: in route-9 it left four slew misses at SS
# and a setup miss of 6.7 ps after the repair made before it. Each pass needs a session
# of its own because the extraction drops the router's patches from the database in
# memory.
set from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "6_2_route"}]
set to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "6_3_eco"}]
read_db $::env(FLOW_BUILD)/$from.odb
set block [ord::get_db_block]
source [file dirname [file normalize [info script]]]/net_names.tcl
set reports $::env(FLOW_BUILD)/reports

source [file dirname [file normalize [info script]]]/libraries.tcl
# The SDC places the ports' external delays at the register whose clock arrival is
# nearest the mean (at_mean_arrival), chosen when the SDC is read, so the routed
# parasitics are read first, as the sign-off does. In route-7 the SDC was read before
# them, the two chose different registers for clk, and the hold slack of scan_in[4]
# read +6.5 ps here and -4.3 ps in the sign-off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FLOW_BUILD)/$from.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 5}]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 5}]

# parasitics of the routed block, extracted in a session of their own, read again after
# the SDC's output loads
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(FLOW_BUILD)/$from.spef
}

proc slacks {} {
  set found {}
  foreach corner $::env(CORNERS) {
    lappend found [format "%-6s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %7.1f ps  TNS %9.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  return $found
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set decoder [odb::dbWireDecoder]
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  $::decoder begin $wire
  set steps {}
  while {[set step [$::decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    lappend steps $step [$::decoder getPoint] [$::decoder getLayer]
  }
  return $steps
}

# Where a pin lies under a supply strap, the router reaches it beside the strap's via
# stack at the rail, and in route-3 three M3 spacing markers there outlived a reroute
# of their nets. The cell that owns such a pin moves along its row to the nearest free
# place where none of its signal pins lies within a track of the strap. The detailed
# placer alone put most of them back under the strap. A second pass uses the room
# that the first one freed.
proc nudge {markers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set clearance [expr {int(0.1 * $dbu)}]
  set reach [expr {20 * $dbu}]
  set nudged [dict create]
  set missed [dict create]
  foreach pass {first second} {
    foreach marker $markers {
      lassign $marker sources layer x0 y0 x1 y1
      set supply ""
      set signal ""
      foreach net $sources {
        if {[$net isSpecial]} {
          set supply $net
        } else {
          set signal $net
        }
      }
      if {$supply eq "" || $signal eq ""} {
        continue
      }
      set x0 [expr {round($x0 * $dbu)}]
      set x1 [expr {round($x1 * $dbu)}]
      set y [expr {round(($y0 + $y1) / 2 * $dbu)}]
      set strap ""
      foreach swire [$supply getSWires] {
        foreach box [$swire getWires] {
          if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" &&
              [$box xMin] - $dbu / 2 <= $x1 && [$box xMax] + $dbu / 2 >= $x0 && [$box yMin] <= $y && [$box yMax] >= $y} {
            set strap $box
          }
        }
      }
      if {$strap eq ""} {
        continue
      }
      set left [expr {[$strap xMin] - $clearance}]
      set right [expr {[$strap xMax] + $clearance}]
      foreach iterm [$signal getITerms] {
        set pin [$iterm getBBox]
        set inst [$iterm getInst]
        if {[$pin xMax] <= $left || [$pin xMin] >= $right || abs(([$pin yMin] + [$pin yMax]) / 2 - $y) > $dbu / 2 ||
            [dict exists $nudged [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
          continue
        }

        # signal pins as offsets from the cell's origin, and the neighbours in its row
        set box [$inst getBBox]
        set origin [$box xMin]
        set offsets {}
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
            set shape [$other getBBox]
            lappend offsets [list [expr {[$shape xMin] - $origin}] [expr {[$shape xMax] - $origin}]]
          }
        }
        # nearest free place in this row or the six above and below, on the site grid
        # and with the placer's padding of one site a side
        set gap [expr {2 * $site}]
        set width [expr {[$box xMax] - $origin}]
        set height [expr {[$box yMax] - [$box yMin]}]
        set nearby {}
        foreach other [$block getInsts] {
          set other_box [$other getBBox]
          if {$other ne $inst && [$other_box yMax] > [$box yMin] - 7 * $height && [$other_box yMin] < [$box yMax] + 7 * $height &&
              [$other_box xMax] > $origin - $reach - $gap && [$other_box xMin] < [$box xMax] + $reach + $gap} {
            lappend nearby [list [$other_box xMin] [$other_box xMax] [$other_box yMin] [$other_box yMax]]
          }
        }
        set target ""
        set best_cost -1
        foreach row [$block getRows] {
          set row_box [$row getBBox]
          if {abs([$row_box yMin] - [$box yMin]) > 6 * $height || [$row_box xMax] < $origin - $reach || [$row_box xMin] > [$box xMax] + $reach} {
            continue
          }
          set neighbours {}
          foreach other $nearby {
            if {[lindex $other 3] > [$row_box yMin] && [lindex $other 2] < [$row_box yMax]} {
              lappend neighbours $other
            }
          }
          set row_cost [expr {2 * abs([$row_box yMin] - [$box yMin])}]
          for {set step 0} {$step * $site <= $reach} {incr step} {
            foreach shift [list [expr {-$step * $site}] [expr {$step * $site}]] {
              set x_new [expr {$origin + $shift}]
              set x_end [expr {$x_new + $width}]
              set cost [expr {$row_cost + abs($shift)}]
              if {$x_new < [$row_box xMin] || $x_end > [$row_box xMax] || ($best_cost >= 0 && $cost >= $best_cost)} {
                continue
              }
              set clear 1
              foreach offset $offsets {
                if {$x_new + [lindex $offset 1] > $left && $x_new + [lindex $offset 0] < $right} {
                  set clear 0
                }
              }
              foreach neighbour $neighbours {
                if {[lindex $neighbour 1] + $gap > $x_new && [lindex $neighbour 0] - $gap < $x_end} {
                  set clear 0
                }
              }
              if {$clear} {
                set target [list $x_new [$row_box yMin] [$row getOrient]]
                set best_cost $cost
              }
            }
          }
        }
        if {$target ne ""} {
          lassign $target x_new y_new orient
          $inst setOrient $orient
          $inst setLocation $x_new $y_new
          dict set nudged [$inst getName] [list $iterm $left $right]
        } elseif {$pass eq "second"} {
          dict set missed [$inst getName] 1
        }
      }
    }
  }
  if {[dict size $missed]} {
    lappend ::summary "no free place off the strap within 20 um and 6 rows for [join [dict keys $missed]]"
  }
  return $nudged
}

set summary [list "$from, routed, margins setup $setup_margin ps and hold $hold_margin ps" {*}[slacks]]

source [file dirname [file normalize [info script]]]/markers.tcl

# signal nets at the live markers that the last detailed route left, routed again below
lassign [classify_markers [read_markers $reports/${from}_drc.rpt]] markers stale_input
if {[llength $stale_input] > 0} {
  lappend summary "[llength $stale_input] stale markers of $from left aside"
}
set marker_nets [signal_nets $markers]
lappend summary "[dict size $marker_nets] signal nets at markers of the detailed route"

# clk register groups held back into a window of the latest register, on the extraction
# The tree stage does the same on placement estimates, but routed, the registers came
# out 27 to 58 ps earlier than estimated (route-12's detailed route, standard deviation
# 4.6 ps), and 10 to 14 ps wider apart in route-10 to route-12. A group is a clock
# gate's registers, or those of a leaf buffer that drives registers only. One whose
# first register arrives more than the window before the latest gets a delay buffer in
# front, as long as its last register stays a buffer's delay ahead of the latest. The
# registers clocked early on purpose stay as they are.
set clock_window 50.0
set clock_step 40.0

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_window_groups {} {
  set groups [dict create]
  set latest 0.0
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [clock_driver $net]
    set registers {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
        incr others
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend nets [[$inst findITerm GCLK] getNet]
        incr others
      } elseif {![[$inst getMaster] isBlock] && ([string match SDF* $master] || [string match DFF* $master])} {
        lappend registers $iterm
      } else {
        incr others
      }
    }
    if {[llength $registers] == 0 || $driver eq ""} {
      continue
    }
    set arrivals [lmap iterm $registers {get_property [get_pins [[$iterm getInst] getName]/CLK] arrival_max_rise}]
    set first [tcl::mathfunc::min {*}$arrivals]
    set last [tcl::mathfunc::max {*}$arrivals]
    if {[string match clkbuf_early_* [$driver getName]]} {
      continue
    }
    set latest [expr {max($latest, $last)}]
    set master [[$driver getMaster] getName]
    if {$others > 0} {
      continue
    } elseif {[string match ICG* $master]} {
      dict set groups [$driver getName] [list [$driver findITerm CLK] $first $last]
    } elseif {[string match BUF* $master]} {
      dict set groups [$driver getName] [list [$driver findITerm A] $first $last]
    }
  }
  return [list $groups $latest]
}

# Endpoints that the repair leaves under the setup margin get their clock later by a
# buffer of their own: a register in front of its clock pin, a clock gate in front of
# its clock input. Only where every path launched there keeps 100 ps of setup, a
# gate's enable keeps 20 ps of hold over the margin, and the registers that move, with
# 25 ps for the buffer, come no later than the latest register.
proc skew_endpoints {margin hold_margin latest to} {
  set block [ord::get_db_block]
  set skewed {}
  set index 0
  # names first, since a path found before an edit of the netlist is no longer valid after it
  set names {}
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 -slack_max $margin] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  foreach pin_name $names {
    set pin [get_pins $pin_name]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [[$inst getMaster] getName]
    set term [[[sta::sta_to_db_pin $pin] getMTerm] getName]
    if {[string match ICG* $master] && $term eq "ENA"} {
      set clock_pin [$inst findITerm CLK]
      set launched [registers_behind [[$inst findITerm GCLK] getNet]]
      if {[llength $launched] == 0 || [lsearch -exact $launched other] >= 0} {
        lappend ::summary "skew: $pin_name left, the gate clocks more than registers"
        continue
      }
      set hold_paths [find_timing_paths -to $pin -path_delay min -scenes fast]
      set hold [expr {[llength $hold_paths] ? [get_property [lindex $hold_paths 0] slack] : -1e9}]
      if {$hold < $hold_margin + 20.0} {
        lappend ::summary "skew: $pin_name left, enable hold [format %.1f $hold] ps"
        continue
      }
    } elseif {([string match SDF* $master] || [string match DFF* $master]) && $term eq "D"} {
      set clock_pin [$inst findITerm CLK]
      set launched [list $inst]
    } else {
      lappend ::summary "skew: $pin_name left, not a register data pin or a gate enable"
      continue
    }
    set driver [clock_driver [$clock_pin getNet]]
    if {$driver eq "" || [string match clkbuf_early_* [$driver getName]] || [string match clkbuf_skew_* [$driver getName]]} {
      lappend ::summary "skew: $pin_name left, clocked early on purpose or already skewed"
      continue
    }
    set launch_slack 1e9
    set last 0.0
    foreach register $launched {
      set clock [get_pins [$register getName]/CLK]
      set paths [find_timing_paths -from $clock -path_delay max -scenes slow]
      if {[llength $paths]} {
        set launch_slack [expr {min($launch_slack, [get_property [lindex $paths 0] slack])}]
      }
      set last [expr {max($last, [get_property $clock arrival_max_rise])}]
    }
    if {$launch_slack < 100.0 || $last + 25.0 > $latest} {
      lappend ::summary [format "skew: %s left, launch slack %.1f ps, latest register behind it %.1f ps" $pin_name $launch_slack $last]
      continue
    }
    while {[$block findInst clkbuf_skew_${to}_[incr index]] ne "NULL"} {
    }
    set name clkbuf_skew_${to}_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    lappend skewed $pin_name
  }
  return $skewed
}

proc registers_behind {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend found {*}[registers_behind [[$inst findITerm Y] getNet]]
    } elseif {[string match SDF* $master] || [string match DFF* $master]} {
      lappend found $inst
    } else {
      lappend found other
    }
  }
  return $found
}

lassign [clock_window_groups] clock_groups clock_latest
set clock_held {}
dict for {name group} $clock_groups {
  lassign $group input first last
  if {$first < $clock_latest - $clock_window && $last + $clock_step < $clock_latest} {
    lappend clock_held $input
  }
}
lappend summary [format "clk: latest register %.1f ps, %d of %d register groups more than %.0f ps ahead of it to hold back" \
  $clock_latest [llength $clock_held] [dict size $clock_groups] $clock_window]

if {[sta::worst_slack -max] >= $setup_margin && [sta::worst_slack -min] >= $hold_margin && [dict size $marker_nets] == 0 && [sta::max_slew_violation_count] == 0 && [llength $clock_held] == 0} {
  lappend summary "no repair needed, the database is kept as routed"
  file copy -force $::env(FLOW_BUILD)/$from.odb $::env(FLOW_BUILD)/$to.odb
  file copy -force $::env(FLOW_BUILD)/$from.spef $::env(FLOW_BUILD)/$to.spef
  file copy -force $reports/${from}_drc.rpt $reports/${to}_drc.rpt
} else {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set connections [dict create]
  set wires [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set connections [$net getName] [net_pins $net]
      dict set wires [$net getName] [wire_signature $net]
    }
  }

  # layers as at global route
  set_routing_layers -signal M2-M7 -clock M5-M6
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-M7 0.20

  # The guides of the global route are kept in the routed database, but the router
  # takes them up only when asked. Without this call, repair_timing -setup stopped
  # with RSZ-0074 on a net whose global route it could not find. A repair made before
  # -start_incremental crashed in the global router.
  if {![grt::have_routes]} {
    error "eco: $from.odb holds no global routes"
  }
  global_route -start_incremental

  set nudged [nudge $markers]

  # clk groups held back, before the repairs so that they see the new arrivals
  set index 0
  foreach input $clock_held {
    while {[$block findInst clkbuf_window_${to}_[incr index]] ne "NULL"} {
    }
    set name clkbuf_window_${to}_$index
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [$input getNet]
    $input disconnect
    $input connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[[$input getInst] getLocation]
    $buffer setPlacementStatus PLACED
  }

  # Setup is repaired by Vt swaps and upsizing only. On the ORFS gcd example, pin swaps
  # turned a setup miss of 15.6 ps into one of 31.4 ps after extraction, and in route-2
  # the full move set cloned a driver onto a long wire, which left the worst path 3.9 ps
  # worse once routed.
  # slew first: in route-2 the routed wire took one scan_en branch over the limit
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap,sizeup" -repair_tns 100 -max_passes 10
  set skewed [skew_endpoints $setup_margin $hold_margin $clock_latest $to]
  lappend summary "skew: [llength $skewed] endpoints given a later clock[expr {[llength $skewed] ? ": [join $skewed {, }]" : ""}]"
  repair_timing -hold -hold_margin $hold_margin

  # placement of new and resized cells
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name] &&
        [dict get $cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set still 0
  dict for {name entry} $nudged {
    lassign $entry iterm left right
    set pin [$iterm getBBox]
    if {[$pin xMax] > $left && [$pin xMin] < $right} {
      incr still
    }
  }
  lappend summary "[dict size $nudged] cells moved off supply straps at markers, $still of them back under a strap after legalization"

  # nets of changed cells and nets whose pins changed
  set touched [dict create]
  set added 0
  set resized 0
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      incr added
    } else {
      lassign [dict get $cells $name] master location
      if {$master ne [[$inst getMaster] getName]} {
        incr resized
      } elseif {$location ne [$inst getLocation]} {
        incr moved
      } else {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net])} {
      dict set touched $name $net
    }
  }
  dict for {name net} $marker_nets {
    dict set touched $name $net
  }
  set removed [expr {[dict size $cells] + $added - [llength [$block getInsts]]}]
  lappend summary "repair: $added cells added, $resized resized, $moved moved, $removed removed, [dict size $touched] nets touched"

  if {[dict size $touched] == 0} {
    global_route -end_incremental
    lappend summary "the repair changed nothing, the database is kept as routed"
    file copy -force $::env(FLOW_BUILD)/$from.odb $::env(FLOW_BUILD)/$to.odb
    file copy -force $::env(FLOW_BUILD)/$from.spef $::env(FLOW_BUILD)/$to.spef
    file copy -force $reports/${from}_drc.rpt $reports/${to}_drc.rpt
  } else {
    dict for {name net} $touched {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental -congestion_report_file $reports/${::to}_congestion.rpt

    # detailed route of the touched nets
    proc route_once {iterations} {
      detailed_route \
        -output_drc $::env(FLOW_BUILD)/reports/${::to}_drc.rpt \
        -droute_end_iter $iterations \
        -verbose 1
    }

    # The router can stop with DRT-1231 (a pin with no access point) on a pin of a net
    # that the repair did not touch: in route-6 to route-8, the SE pin of a scan flop. In
    # a trial on route-8's repaired database the error came back when only the access
    # points were computed again (pin_access), and went away when the wires of every net
    # on the named cell and on the cells that touch it were removed: the route then ran
    # through. So the stage removes those wires and routes again, up to four times.
    #
    # Where the error still comes back, or the incremental route leaves live markers, the
    # block is routed again whole: every signal wire is removed, the block is routed
    # globally afresh with the global-route stage's layers and adjustments, and the
    # detailed route runs once more. Route-7 and route-8 kept the incremental global
    # route's guides for this, which ended with 1 marker in route-7 and with 71 and 43
    # that did not clear in route-8 and route-9, at the nets of the slew and hold buffers
    # that the repair had added, while a detailed route of the same block before the
    # repair left 0 and 1. A DRT-1231 of the whole route fails the stage.
    proc route_whole {why} {
      global summary
      set block [ord::get_db_block]
      set count 0
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr count
        }
      }
      pin_access
      global_route -congestion_iterations 50 -congestion_report_file $::env(FLOW_BUILD)/reports/${::to}_congestion_whole.rpt
      lappend summary "$why: the wires of all $count routed signal nets removed and the block routed again, globally and then in detail"
      set ::routed_whole 1
      route_once 64
    }
    proc access_pins {log} {
      set pins {}
      foreach line [split $log "\n"] {
        if {[regexp {DRT-1231\] Pin (\S+)} $line -> pin]} {
          lappend pins $pin
        }
      }
      if {[llength $pins] == 0} {
        error "eco: DRT-1231 names no pin"
      }
      return $pins
    }
    # the wires of every signal net on the cell of each pin and on the cells that touch it
    proc clear_around {pins} {
      set block [ord::get_db_block]
      set nets [dict create]
      foreach pin $pins {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst eq "NULL"} {
          error "eco: DRT-1231 names $pin, whose cell is not in the block"
        }
        set box [$inst getBBox]
        foreach other [$block getInsts] {
          set near [$other getBBox]
          if {[$near xMax] >= [$box xMin] && [$near xMin] <= [$box xMax] && [$near yMax] >= [$box yMin] && [$near yMin] <= [$box yMax]} {
            foreach iterm [$other getITerms] {
              set net [$iterm getNet]
              if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
              }
            }
          }
        }
      }
      dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      return [dict size $nets]
    }
    set ::routed_whole 0
    proc route {iterations} {
      global summary
      for {set attempt 0} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {route_once $iterations} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
          return
        }
        if {$message ne "DRT-1231"} {
          error $message
        }
        set pins [access_pins $log]
        if {$attempt == 4 && $::routed_whole} {
          error "eco: DRT-1231 on [join $pins {, }] after four reroutes"
        }
        if {$attempt == 4} {
          route_whole "DRT-1231 on [join $pins {, }] after four reroutes"
          return
        }
        set count [clear_around $pins]
        lappend summary "DRT-1231 on [join $pins {, }]: the wires of $count nets on its cell and the cells that touch it removed, routed again"
      }
    }
    # The first route of the touched nets stops after 20 iterations, and a block that
    # still has live markers then is routed whole. In route-16 this route ran all 64
    # iterations, about 35 minutes, and ended at 143 markers in a crowded pocket at the
    # west edge, which the whole route that followed cleared.
    set start [clock seconds]
    route 20
    set minutes [expr {([clock seconds] - $start) / 60.0}]
    # Each marker is held to the written database (markers.tcl): only live ones count.
    proc judge {} {
      set report $::env(FLOW_BUILD)/reports/${::to}_drc.rpt
      set markers [expr {[file exists $report] ? [read_markers $report] : {}}]
      if {[llength $markers] != [drt::detailed_route_num_drvs]} {
        error "eco: $report lists [llength $markers] markers, the router counted [drt::detailed_route_num_drvs]"
      }
      return [classify_markers $markers]
    }
    lassign [judge] live stale
    lappend summary [format "detailed route: %d markers, %d of them live, %.1f min" \
      [expr {[llength $live] + [llength $stale]}] [llength $live] $minutes]
    # Live markers of an incremental route: the block is routed again whole, as above.
    if {[llength $live] > 0 && !$::routed_whole} {
      set start [clock seconds]
      route_whole "[llength $live] live markers after the incremental route"
      lassign [judge] live stale
      lappend summary [format "whole detailed route: %d markers, %d of them live, %.1f min" \
        [expr {[llength $live] + [llength $stale]}] [llength $live] [expr {([clock seconds] - $start) / 60.0}]]
    }

    # Markers that the route leaves get two more rounds. The cells with a pin at a marker
    # under a supply strap move off it, M3 is blocked across the strap at each marker for
    # the round, and every net with a pin within 2 um of a marker is routed again. In
    # route-3 a scan enable wire that crossed the strap on M3 between two rails came back
    # to the same place when only its own net was routed again.
    set dbu [$block getDbUnitsPerMicron]
    set m3 [[ord::get_db_tech] findLayer M3]
    set round 1
    while {[llength $live] > 0 && $round < 3} {
      incr round
      set markers $live
      global_route -start_incremental
      set nudged [nudge $markers]
      set locked {}
      foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $nudged [$inst getName]]} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      }
      detailed_placement
      foreach inst $locked {
        $inst setPlacementStatus PLACED
      }
      check_placement -verbose

      set again [signal_nets $markers]
      set cells_near [dict create]
      dict for {name entry} $nudged {
        dict set cells_near $name [[lindex $entry 0] getInst]
      }
      set blockages {}
      foreach marker $markers {
        lassign $marker sources layer x0 y0 x1 y1
        set x0 [expr {round($x0 * $dbu)}]
        set y0 [expr {round($y0 * $dbu)}]
        set x1 [expr {round($x1 * $dbu)}]
        set y1 [expr {round($y1 * $dbu)}]
        foreach inst [$block getInsts] {
          set box [$inst getBBox]
          if {[$box xMax] > $x0 - 2 * $dbu && [$box xMin] < $x1 + 2 * $dbu && [$box yMax] > $y0 - 2 * $dbu && [$box yMin] < $y1 + 2 * $dbu} {
            dict set cells_near [$inst getName] $inst
          }
        }
        foreach net $sources {
          if {![$net isSpecial]} {
            continue
          }
          foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
              if {![$box isVia] && [[$box getTechLayer] getName] eq "M5" &&
                  [$box xMin] - $dbu / 2 <= $x1 && [$box xMax] + $dbu / 2 >= $x0 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
                lappend blockages [odb::dbObstruction_create $block $m3 [$box xMin] [expr {$y0 - $dbu * 3 / 10}] \
                  [$box xMax] [expr {$y1 + $dbu * 3 / 10}]]
              }
            }
          }
        }
      }
      dict for {name inst} $cells_near {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set again [$net getName] $net
          }
        }
      }
      dict for {name net} $again {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
      global_route -end_incremental
      set start [clock seconds]
      route 64
      foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
      }
      lassign [judge] live stale
      lappend summary [format "round %d: %d cells moved off supply straps, %d M3 blockages, %d nets routed again, %d markers, %d of them live, %.1f min" \
        $round [dict size $nudged] [llength $blockages] [dict size $again] [expr {[llength $live] + [llength $stale]}] \
        [llength $live] [expr {([clock seconds] - $start) / 60.0}]]
    }

    set rerouted 0
    foreach net [$block getNets] {
      set name [$net getName]
      if {![$net isSpecial] && (![dict exists $wires $name] || [dict get $wires $name] ne [wire_signature $net])} {
        incr rerouted
      }
    }
    lappend summary "$rerouted nets with new wires"
    check_antennas -report_file $reports/${::to}_antennas.rpt

    set stream [open $reports/${::to}_stale_markers.rpt w]
    puts $stream "# markers of the last detailed route with no shape of their signal nets within\n# [set markers::reach] dbu in the written database (flow/markers.tcl)"
    foreach marker $stale {
      puts $stream [marker_text $marker]
    }
    close $stream
    if {[llength $stale] > 0} {
      lappend summary "[llength $stale] stale markers, listed in ${to}_stale_markers.rpt"
    }
    if {[llength $live] > 0} {
      write_db $::env(FLOW_BUILD)/${to}_failed.odb
      set stream [open $reports/${::to}_summary.rpt w]
      puts $stream [join $summary "\n"]
      close $stream
      error "eco: the incremental route left [llength $live] live markers, see $reports/${::to}_drc.rpt"
    }

    # The database is written before the extraction, which drops the router's patches.
    # Streamed from a database written after it, the GDS lacked 401 M2 shapes of the block.
    write_db $::env(FLOW_BUILD)/$to.odb

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(FLOW_BUILD)/$to.spef
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $::env(FLOW_BUILD)/$to.spef
    }
    lappend summary "after the ECO" {*}[slacks]
  }
}

# reports
report_checks -path_delay min -scenes fast -group_path_count 100 -format end > $reports/${::to}_hold_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 100 -format end > $reports/${::to}_setup_ends.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/${::to}_setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/${::to}_hold_paths.rpt
set stream [open $reports/${::to}_summary.rpt w]
puts $stream [join $summary "\n"]
close $stream
puts [join $summary "\n"]
