# openroad -exit -no_splash scripts/check_floorplan.tcl, with FLOW_DB (placed database)
# and FLOW_SETTINGS (flow/config.mk) in the environment

# floorplan targets of the specification
set utilization_target 52.0
set utilization_tolerance 3.0
set aspect_target 1.2
set aspect_tolerance 0.02
set halo 2.0
set top_layer M7
set bottom_layer M2
set pin_clearance 10.0

# element-store halves, by instance name, and the edge their pins face
set store_roles {
  *u_list_manager?*u_half_a* east
  *u_list_manager?*u_half_b* west
}

# port groups: edge, and the part of the edge as fractions of its length
set pin_groups {
  enqueue   {enq_*}       left   0.0  1.0
  lane0     {rel0_*}      right  0.5  1.0
  lane1     {rel1_*}      right  0.0  0.5
  ahb       {ahb_*}       bottom 0.0  0.333
  time      {ts_*}        bottom 0.333 0.667
  core      {clk rst_n}   bottom 0.4  0.6
  scan      {scan_*}      bottom 0.667 1.0
}

proc stop {message} {
  puts "check_floorplan: error: $message"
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

foreach variable {FLOW_DB FLOW_SETTINGS} {
  if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
    stop "$variable must name an existing file"
  }
}

# flow settings
set channel [open $::env(FLOW_SETTINGS)]
set settings [read $channel]
close $channel
foreach key {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![regexp -line "^export\\s+$key\\s*\\??=\\s*(\\S+)\\s*$" $settings -> value]} {
    stop "$::env(FLOW_SETTINGS) sets no $key"
  }
  set setting($key) $value
}

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(FLOW_DB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]
proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# routing layers
set highest ""
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    set highest [$layer getName]
  }
}
verdict routing_layers \
  [expr {$setting(MAX_ROUTING_LAYER) eq $top_layer && $setting(MIN_ROUTING_LAYER) eq $bottom_layer && $highest eq $top_layer}] \
  "signals $setting(MIN_ROUTING_LAYER) to $setting(MAX_ROUTING_LAYER), highest layer of the technology $highest"

set supply_layers {}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    lappend supply_layers "$net:none"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend supply_layers "$net:[[$box getTechLayer] getName]"
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict supply_pins [expr {$supply_layers eq [list VDD:$top_layer VSS:$top_layer]}] \
  "block pins on [join $supply_layers {, }]"

# utilization and aspect ratio
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set used 0.0
set macros {}
set cells {}
# fill and decap cells count as free area
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "%.1f%% of the core, target %.0f%% within %.0f points" $utilization $utilization_target $utilization_tolerance]
set aspect [expr {$core_width / $core_height}]
verdict aspect_ratio [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
  [format "core %.2f x %.2f um, %.3f, target %.1f" $core_width $core_height $aspect $aspect_target]

if {[llength $macros] != 13} {
  stop "expected 13 macros, found [llength $macros]"
}

# halos and keep-outs
set short {}
set margin [expr {round($halo * $dbu)}]
foreach inst $macros {
  set box [$inst getHalo]
  if {$box eq "NULL" || [$box xMin] < $margin || [$box yMin] < $margin || [$box xMax] < $margin || [$box yMax] < $margin} {
    lappend short [$inst getName]
  }
}
verdict macro_halos [expr {[llength $short] == 0}] \
  "[expr {[llength $macros] - [llength $short]}] of [llength $macros] macros with a halo of at least $halo um [join $short {, }]"

set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  foreach cell $cells {
    set other [$cell getBBox]
    if {[$other xMax] > [lindex $keep_out 0] && [$other xMin] < [lindex $keep_out 2]
        && [$other yMax] > [lindex $keep_out 1] && [$other yMin] < [lindex $keep_out 3]} {
      incr intruders
    }
  }
}
verdict keep_outs [expr {$intruders == 0}] "$intruders cells inside a macro halo"

# macro pins and orientation
proc pin_edge {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  set box [$inst getBBox]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distances [list west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  return $nearest
}

set wrong {}
set stores 0
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} {
    continue
  }
  incr stores
  set edge [pin_edge $inst]
  set expected ""
  foreach {pattern side} $store_roles {
    if {[string match $pattern [$inst getName]]} {
      set expected $side
    }
  }
  set top_gap [microns [expr {[$core yMax] - [[$inst getBBox] yMax]}]]
  set upright [expr {[$inst getOrient] in {R0 MX MY R180}}]
  if {$expected eq "" || $edge ne $expected || !$upright || $top_gap < 0 || $top_gap > 0.1} {
    lappend wrong [format "%s (pins %s, %s, %.3f um below the core edge)" [$inst getName] $edge [$inst getOrient] $top_gap]
  }
}
verdict element_store [expr {$stores == 4 && [llength $wrong] == 0}] \
  "A pins east, B pins west, upright and flush north: $stores macros [join $wrong {, }]"

# every macro faces its pins away from the others and from the core edge
set blocked {}
foreach inst $macros {
  set edge [pin_edge $inst]
  set box [$inst getBBox]
  set reach [expr {round($pin_clearance * $dbu)}]
  switch $edge {
    west  {set front [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]}
    east  {set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]}
    south {set front [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]]}
    north {set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]]}
  }
  set clear [expr {[lindex $front 0] >= [$core xMin] && [lindex $front 2] <= [$core xMax]
                   && [lindex $front 1] >= [$core yMin] && [lindex $front 3] <= [$core yMax]}]
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMax] > [lindex $front 0] && [$other_box xMin] < [lindex $front 2]
        && [$other_box yMax] > [lindex $front 1] && [$other_box yMin] < [lindex $front 3]} {
      set clear 0
    }
  }
  if {!$clear} {
    lappend blocked "[$inst getName] (pins $edge)"
  }
}
verdict macro_pins_free [expr {[llength $blocked] == 0}] \
  "$pin_clearance um of logic in front of every macro's pins [join $blocked {, }]"

# port sides
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set grouped {}
foreach {group patterns edge low high} $pin_groups {
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set member 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set member 1
      }
    }
    if {!$member} {
      continue
    }
    lappend grouped $name
    incr count
    set box [$bterm getBBox]
    set x [expr {[microns [expr {([$box xMin] + [$box xMax]) / 2}]] / $die_width}]
    set y [expr {[microns [expr {([$box yMin] + [$box yMax]) / 2}]] / $die_height}]
    set sides [list left $x right [expr {1 - $x}] bottom $y top [expr {1 - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $sides] 0]
    set along [expr {$side in {left right} ? $y : $x}]
    if {$side ne $edge || $along < $low || $along > $high} {
      lappend misplaced $name
    }
  }
  if {$count == 0} {
    stop "no port matches $patterns"
  }
  verdict pins_$group [expr {[llength $misplaced] == 0}] \
    "$count ports on the $edge edge between [expr {round(100 * $low)}]% and [expr {round(100 * $high)}]% [lrange $misplaced 0 4]"
}
set stray {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ni $grouped} {
    lappend stray [$bterm getName]
  }
}
if {[llength $stray] > 0} {
  stop "ports outside every group: $stray"
}

# scan chains
# Each chain runs from scan_in[i] to scan_out[i], QN into the next SI, with only
# buffers between. Chains 0 to 7 are on clk, 8 on ahb_hclk and 9 on ts_clk.
set chain_clocks {clk clk clk clk clk clk clk clk ahb_hclk ts_clk}

# loads of a net, through buffers
proc loads {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend found $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found $bterm
    }
  }
  return $found
}

# clock port of a register, through the tree's buffers and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    switch -glob [[$driver getMaster] getName] {
      ICG* {set net [[$driver findITerm CLK] getNet]}
      BUF* - CKBUF* - INV* {set net [[$driver findITerm A] getNet]}
      default {return ""}
    }
  }
  return ""
}

set scan_flops {}
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend scan_flops [$inst getName]
  }
}
set on_chain [dict create]
set faults {}
set lengths {}
for {set index 0} {$index < [llength $chain_clocks]} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend faults "scan_in\[$index\] has no net"
    lappend lengths 0
    continue
  }
  set net [$port getNet]
  set length 0
  set ended 0
  while {!$ended} {
    set next [loads $net]
    set scan_inputs {}
    set out_port ""
    foreach load $next {
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] eq "scan_out\[$index\]"} {
          set out_port $load
        }
      } elseif {[[$load getMTerm] getName] eq "SI" && [string match SDF* [[[$load getInst] getMaster] getName]]} {
        lappend scan_inputs $load
      }
    }
    if {$out_port ne ""} {
      set ended 1
    } elseif {[llength $scan_inputs] != 1} {
      lappend faults "chain $index breaks after $length flops: [llength $scan_inputs] scan inputs follow"
      set ended 1
    } else {
      set flop [[lindex $scan_inputs 0] getInst]
      set name [$flop getName]
      if {[dict exists $on_chain $name]} {
        lappend faults "chain $index meets $name a second time"
        set ended 1
        continue
      }
      dict set on_chain $name $index
      set clock [clock_port [[$flop findITerm CLK] getNet]]
      if {$clock ne [lindex $chain_clocks $index]} {
        lappend faults "chain $index holds $name on '$clock'"
      }
      incr length
      set net [[$flop findITerm QN] getNet]
    }
  }
  lappend lengths $length
}
set left_out 0
foreach name $scan_flops {
  if {![dict exists $on_chain $name]} {
    incr left_out
  }
}
if {$left_out > 0} {
  lappend faults "$left_out scan flops on no chain"
}
set scan_note "chains of [join $lengths {, }] flops"
verdict scan_chains [expr {[llength $faults] == 0}] \
  "[llength $scan_flops] scan flops, $scan_note[expr {[llength $faults] ? ": [join [lrange $faults 0 4] {; }]" : ""}]"

if {$failures > 0} {
  puts "check_floorplan: FAIL, $failures of [expr {$passes + $failures}] checks failed, $scan_note"
  exit 1
}
puts "check_floorplan: PASS, all $passes checks, $scan_note"
