set views $::env(VIEW_DIR)
set top_layer $::env(MAX_ROUTING_LAYER)

set failures 0
proc verdict {name ok detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [string trimright [format "%s  %-20s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]]
}

# runs a read and fails it on any warning or error that it logs
proc quiet {name script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} message]
  set log [utl::teeStringEnd]
  set notes [regexp -all -line -inline {^\[(?:WARNING|ERROR)[^\]]*\].*$} $log]
  if {$failed} {
    lappend notes $message
  }
  verdict $name [expr {[llength $notes] == 0}] [lindex $notes 0]
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "views_check: $failures failed"
    exit 1
  }
  puts "views_check: all passed"
}

read_lef $::env(TECH_LEF)

switch $::env(VIEW_CHECK) {
  abstract {
    quiet lef_read {read_lef $views/edt_wheel.lef}
    set master [[ord::get_db] findMaster edt_wheel]
    if {$master eq "NULL"} {
      verdict lef_macro 0 "no macro edt_wheel"
      finish
    }
    verdict lef_class [expr {[$master getType] eq "BLOCK"}] [$master getType]

    # pins: signals between the routing layers, supplies on the top metal
    set lowest [[[ord::get_db_tech] findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
    set highest [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
    set signal_layers {}
    set supply_layers {}
    set misplaced {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {[$mterm getSigType] in {POWER GROUND}} {
            dict incr supply_layers [$layer getName]
            set ok [expr {[$layer getName] eq $top_layer}]
          } else {
            dict incr signal_layers [$layer getName]
            set level [$layer getRoutingLevel]
            set ok [expr {$level >= $lowest && $level <= $highest}]
          }
          if {!$ok} {
            lappend misplaced "[$mterm getName] on [$layer getName]"
          }
        }
      }
    }
    verdict lef_pin_layers [expr {[llength $misplaced] == 0}] \
      "signal shapes $signal_layers, supply shapes $supply_layers [lrange $misplaced 0 4]"

    # obstructions: each routing layer blocked over the whole block
    set open {}
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set whole 0
      foreach box [$master getObstructions] {
        if {[$box getTechLayer] eq $layer && [$box xMin] <= 0 && [$box yMin] <= 0
            && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
          set whole 1
        }
      }
      if {!$whole} {
        lappend open [$layer getName]
      }
    }
    verdict lef_obstructions [expr {[llength $open] == 0}] "layers not blocked: $open"

    # timing models, one per corner, on an instance of the abstract
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
      quiet lib_read_$corner {read_liberty -corner $corner $views/edt_wheel.$corner.lib}
    }

    set directions {}
    set widths {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set name [$mterm getName]
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> name bit]} {
        dict lappend widths $name $bit
      }
      dict set directions $name [string tolower [$mterm getIoType]]
    }
    set ports [dict keys $directions]
    file mkdir $views/check
    set stream [open $views/check/edt_wheel_chip.v w]
    puts $stream "module edt_wheel_chip ([join $ports {, }]);"
    dict for {name direction} $directions {
      set range [expr {[dict exists $widths $name] ? "\[[tcl::mathfunc::max {*}[dict get $widths $name]]:0\] " : ""}]
      puts $stream "  $direction $range$name;"
    }
    puts $stream "  edt_wheel u_block ([join [lmap port $ports {string cat .$port ($port)}] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $views/check/edt_wheel_chip.v
    quiet model_link {link_design edt_wheel_chip}

    set clocks {}
    set missing {}
    foreach port [get_ports *] {
      set name [get_full_name $port]
      foreach corner $::env(CORNERS) {
        set lib_pin [get_lib_pins -quiet edt_wheel_$corner/edt_wheel/$name]
        if {[llength $lib_pin] == 0} {
          lappend missing "$name ($corner)"
        } elseif {[get_property $lib_pin is_clock] && $name ni $clocks} {
          create_clock -name $name -period 10000 $port
          lappend clocks $name
        }
      }
    }
    verdict model_ports [expr {[llength $missing] == 0}] \
      "[llength [get_ports *]] ports, clocks $clocks, missing: [lrange $missing 0 4]"
    set_propagated_clock [all_clocks]
    foreach clock $clocks {
      set_input_delay 0 -clock $clock -add_delay [all_inputs -no_clocks]
    }

    # Both models must check the same inputs and clock the same outputs. Inputs without
    # a load and the resets, whose hold is a false path, have fewer checks or none.
    set slow [lindex $::env(CORNERS) 0]
    set fast [lindex $::env(CORNERS) 1]
    set differ {}
    set checked 0
    foreach port [all_inputs -no_clocks] {
      set kinds {}
      foreach corner [list $slow $fast] {
        foreach side {max min} {
          lappend kinds [llength [find_timing_paths -from $port -path_delay $side -scenes $corner]]
        }
      }
      if {[lrange $kinds 0 1] ne [lrange $kinds 2 3]} {
        lappend differ [get_full_name $port]
      }
      if {[lindex $kinds 0] > 0} {
        incr checked
      }
    }
    verdict model_inputs [expr {[llength $differ] == 0}] \
      "$checked of [llength [all_inputs -no_clocks]] inputs with a setup check, corners differ on: [lrange $differ 0 4]"

    # The outputs carry no delay, so that each arrival is the model's clock-to-output alone.
    # A fast model written in a session that also held the slow corner carries nearly the
    # slow clock-to-output, which hides hold misses. The kit's fast cells are far faster
    # than its slow ones, so the fast model must be faster on every output, and by more than
    # a fifth on most.
    set fast_ratio 0.8
    set differ {}
    set not_faster {}
    set ratios {}
    foreach port [all_outputs] {
      set name [get_full_name $port]
      set arrivals {}
      foreach corner [list $slow $fast] side {max min} {
        set ends [find_timing_paths -to $port -path_delay $side -scenes $corner -unconstrained]
        if {[llength $ends] > 0} {
          lappend arrivals [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
        }
      }
      if {[llength $arrivals] == 1} {
        lappend differ $name
      }
      if {[llength $arrivals] == 2} {
        lassign $arrivals late early
        lappend ratios [expr {$early / $late}]
        if {$early >= $late} {
          lappend not_faster "$name $early >= $late"
        }
      }
    }
    verdict model_outputs [expr {[llength $differ] == 0 && [llength $ratios] > 0}] \
      "[llength $ratios] of [llength [all_outputs]] outputs clocked, corners differ on: [lrange $differ 0 4]"
    set ratios [lsort -real $ratios]
    set median [lindex $ratios [expr {[llength $ratios] / 2}]]
    verdict model_fast_corner [expr {[llength $not_faster] == 0 && $median ne "" && $median <= $fast_ratio}] [format \
      "fast over slow clock-to-output %.2f to %.2f, median %.2f %s" [lindex $ratios 0] [lindex $ratios end] \
      $median [lrange $not_faster 0 2]]
  }

  netlist {
    # netlist with the parasitics of each corner and the SDC of one mode
    source $::env(PLATFORM_TCL)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
      foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
      }
    }
    read_verilog $views/edt_wheel.v
    quiet netlist_link {link_design edt_wheel}

    set physical {}
    foreach inst [[ord::get_db_block] getInsts] {
      set type [[$inst getMaster] getType]
      if {[string match ENDCAP* $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
        lappend physical [$inst getName]
      }
    }
    verdict netlist_logical [expr {[llength $physical] == 0}] \
      "[llength [[ord::get_db_block] getInsts]] instances, physical-only: [llength $physical]"

    foreach corner $::env(CORNERS) {
      quiet spef_read_$corner {read_spef -corner $corner $views/edt_wheel.$corner.spef}
    }

    # drivers without parasitics, of which only those with no load may pass
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set log [utl::teeStringEnd]
    set found [regexp {Found (\d+) unannotated drivers.\n(.*?)Found (\d+) partially} $log -> count listing partial]
    set loaded {}
    if {$found} {
      foreach name [split [string trim $listing] "\n"] {
        set name [string trim $name]
        set driver [sta::find_pin $name]
        set loads [expr {$driver eq "NULL"}]
        if {$driver ne "NULL"} {
          set pins [$driver connected_pin_iterator]
          while {[$pins has_next]} {
            incr loads [[$pins next] is_load]
          }
          $pins finish
        }
        if {$loads > 0} {
          lappend loaded $name
        }
      }
    }
    verdict spef_annotation [expr {$found && [llength $loaded] == 0 && $partial == 0}] [expr {$found ? \
      "$count unannotated drivers, [llength $loaded] of them with loads [lrange $loaded 0 2], $partial partially" : \
      "no annotation report"}]

    quiet sdc_read_$::env(VIEW_MODE) {read_sdc $views/edt_wheel.$::env(VIEW_MODE).sdc}
    foreach corner $::env(CORNERS) {
      puts [format "views_check: %s %s setup WNS %.1f ps, hold WNS %.1f ps" $::env(VIEW_MODE) $corner \
        [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
    }
  }

  lvs {
    # netlist for LVS: every cell present and tied to the supplies
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    read_verilog $views/edt_wheel.lvs.v
    link_design edt_wheel
    set instances 0
    set physical 0
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
      incr instances
      set type [[$inst getMaster] getType]
      if {[string match ENDCAP* $type] || $type in {CORE_WELLTAP CORE_SPACER}} {
        incr physical
      }
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
          lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    verdict lvs_physical [expr {$physical > 0}] "$instances instances, $physical physical-only"
    verdict lvs_supplies [expr {[llength $open] == 0}] "[llength $open] open supply pins [lrange $open 0 2]"
  }

  default {
    puts "views_check: error: VIEW_CHECK must be abstract, netlist or lvs"
    exit 1
  }
}

finish
