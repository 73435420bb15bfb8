set views $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)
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

proc stop {message} {
  puts "views_check: error: $message"
  exit 1
}

# Setup of every input and clock-to-output of every output, against each clock with its
# edge at time zero on its own port. Ports without a path to or from a clock have none.
proc port_timing {scene_option} {
  set figures {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set_input_delay 0 -clock $clock [all_inputs -no_clocks]
    foreach port [all_inputs -no_clocks] {
      set paths [find_timing_paths -from $port -to $clock -path_delay max {*}$scene_option]
      if {[llength $paths] > 0} {
        set kind [expr {[[lindex $paths 0] is_path_delay] ? "max_delay" : "setup"}]
        dict set figures [list $kind [get_full_name $port] $name] \
          [expr {$period - [get_property [lindex $paths 0] slack]}]
      }
    }
    unset_input_delay -clock $clock [all_inputs -no_clocks]

    set_output_delay 0 -clock $clock [all_outputs]
    foreach port [all_outputs] {
      set paths [find_timing_paths -from $clock -to $port -path_delay max {*}$scene_option]
      if {[llength $paths] > 0} {
        dict set figures [list clock_to_output [get_full_name $port] $name] \
          [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
      }
    }
    unset_output_delay -clock $clock [all_outputs]
  }
  return $figures
}

# table of the block's ports and port timing, as a ports session writes it
proc read_ports {path} {
  if {![file isfile $path]} {
    stop "no port table $path, which the ports check writes"
  }
  set table [dict create clock {} port {} load {} timing {}]
  set stream [open $path]
  set number 0
  foreach line [split [read -nonewline $stream] "\n"] {
    incr number
    if {[regexp {^clock (\S+) ([-0-9.e]+) (\S+)$} $line -> name period port]} {
      dict set table clock $name [list $period $port]
    } elseif {[regexp {^port (\S+) (input|output|bidirect|power|ground)$} $line -> name direction]} {
      if {$direction ni {power ground}} {
        dict set table port $name $direction
      }
    } elseif {[regexp {^load (\S+) ([-0-9.e]+)$} $line -> name load]} {
      dict set table load $name $load
    } elseif {[regexp {^(setup|max_delay|clock_to_output) (\S+) (\S+) ([-0-9.e]+)$} $line -> kind name clock value]} {
      dict set table timing [list $kind $name $clock] $value
    } else {
      close $stream
      stop "$path:$number not understood: $line"
    }
  }
  close $stream
  return $table
}

proc listed {items} {
  return "[llength $items][expr {[llength $items] > 0 ? " ([join [lrange $items 0 3] {, }][expr {[llength $items] > 4 ? ", ..." : ""}])" : ""}]"
}

read_lef $::env(TECH_LEF)
set tech [ord::get_db_tech]

switch $::env(VIEW_CHECK) {
  abstract {
    # layers named anywhere in the abstract: only the metals up to the top routing layer
    set top_level [[$tech findLayer $top_layer] getRoutingLevel]
    if {![file isfile $views/$design.lef]} {
      stop "no abstract $views/$design.lef"
    }
    set stream [open $views/$design.lef]
    set named {}
    foreach line [split [read $stream] "\n"] {
      if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
        dict incr named $name
      }
    }
    close $stream
    set outside {}
    foreach name [dict keys $named] {
      set layer [$tech findLayer $name]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
        lappend outside $name
      }
    }
    verdict lef_layers [expr {[llength $outside] == 0 && [dict size $named] > 0}] \
      "named: [lsort [dict keys $named]], above $top_layer or not a metal: [listed $outside]"

    quiet lef_read {read_lef $views/$design.lef}
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      verdict lef_macro 0 "no macro $design"
      finish
    }
    verdict lef_class [expr {[$master getType] eq "BLOCK"}] [$master getType]
    set width [$master getWidth]
    set height [$master getHeight]

    # Signal pins sit on the block edge, on the horizontal pin layer at the west and east
    # edges and on the vertical one at the south and north edges. Supplies are on the top metal.
    set side_layers [dict create west $::env(IO_PLACER_H) east $::env(IO_PLACER_H) \
      south $::env(IO_PLACER_V) north $::env(IO_PLACER_V)]
    set sides {}
    set misplaced {}
    set supply_layers {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          if {[$mterm getSigType] in {POWER GROUND}} {
            dict incr supply_layers $layer
            if {$layer ne $top_layer} {
              lappend misplaced "[$mterm getName] on $layer"
            }
            continue
          }
          set side [expr {[$box xMin] <= 0 ? "west" : [$box xMax] >= $width ? "east" :
                          [$box yMin] <= 0 ? "south" : [$box yMax] >= $height ? "north" : ""}]
          if {$side eq ""} {
            lappend misplaced "[$mterm getName] off the edge"
          } elseif {$layer ne [dict get $side_layers $side]} {
            lappend misplaced "[$mterm getName] on $layer at the $side edge"
          } else {
            dict incr sides "$side $layer"
          }
        }
      }
    }
    verdict lef_pin_sides [expr {[llength $misplaced] == 0 && [dict size $sides] > 0}] \
      "signal shapes [join [lmap {key count} $sides {string cat "$count $key"}] {, }], supply shapes $supply_layers, misplaced: [listed $misplaced]"

    # obstructions: each metal blocked over the whole block, and no other layer
    set blocked {}
    set other {}
    foreach box [$master getObstructions] {
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
        lappend other [$layer getName]
      } elseif {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        lappend blocked [$layer getName]
      }
    }
    set open {}
    foreach layer [$tech getLayers] {
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level && [$layer getName] ni $blocked} {
        lappend open [$layer getName]
      }
    }
    verdict lef_obstructions [expr {[llength $open] == 0 && [llength $other] == 0}] \
      "not blocked: [listed $open], other layers: [listed [lsort -unique $other]]"

    # the block's own ports and timing, one table a corner
    set block_tables {}
    foreach corner $::env(CORNERS) {
      dict set block_tables $corner [read_ports $views/check/ports.$corner.txt]
    }
    set netlist [dict get $block_tables [lindex $::env(CORNERS) 0] port]

    # timing models, one per corner, on an instance of the abstract
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
      quiet lib_read_$corner {read_liberty -corner $corner $views/$design.$corner.lib}
    }

    # pins of the abstract, the netlist and each model
    set abstract {}
    set widths {}
    set supplies {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
        continue
      }
      set name [$mterm getName]
      dict set abstract $name [string map {inout bidirect} [string tolower [$mterm getIoType]]]
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend widths $bus $bit
      }
    }
    set differ {}
    foreach {view pins} [list netlist $netlist] {
      foreach name [lsort -unique [concat [dict keys $abstract] [dict keys $pins]]] {
        if {![dict exists $pins $name]} {
          lappend differ "$name not in the $view"
        } elseif {![dict exists $abstract $name]} {
          lappend differ "$name not in the abstract"
        } elseif {[dict get $pins $name] ne [dict get $abstract $name]} {
          lappend differ "$name [dict get $abstract $name] in the abstract, [dict get $pins $name] in the $view"
        }
      }
    }
    foreach corner $::env(CORNERS) {
      set model {}
      set buses {}
      foreach lib_pin [get_lib_pins -quiet ${design}_$corner/$design/*] {
        set name [get_property $lib_pin name]
        dict set model $name [get_property $lib_pin direction]
        if {[regexp {^(\w+)\[\d+\]$} $name -> bus]} {
          lappend buses $bus
        }
      }
      foreach bus [lsort -unique [concat $buses $supplies]] {
        dict unset model $bus
      }
      foreach name [lsort -unique [concat [dict keys $abstract] [dict keys $model]]] {
        if {![dict exists $model $name]} {
          lappend differ "$name not in the $corner model"
        } elseif {![dict exists $abstract $name]} {
          lappend differ "$name not in the abstract"
        } elseif {[dict get $model $name] ne [dict get $abstract $name]} {
          lappend differ "$name [dict get $abstract $name] in the abstract, [dict get $model $name] in the $corner model"
        }
      }
    }
    verdict pins_agree [expr {[llength $differ] == 0 && [dict size $abstract] > 0}] \
      "[dict size $abstract] signal pins in the abstract, differences: [listed [lsort -unique $differ]]"

    # chip-level wrapper with one instance of the block
    set ports [dict keys $abstract]
    set scalar {}
    foreach name $ports {
      if {[regexp {^(\w+)\[\d+\]$} $name -> bus]} {
        if {$bus ni $scalar} {
          lappend scalar $bus
        }
      } else {
        lappend scalar $name
      }
    }
    file mkdir $views/check
    set stream [open $views/check/${design}_chip.v w]
    puts $stream "module ${design}_chip ([join $scalar {, }]);"
    foreach name $scalar {
      set direction [dict get $abstract [expr {[dict exists $widths $name] ? "$name\[[lindex [dict get $widths $name] 0]\]" : $name}]]
      set range [expr {[dict exists $widths $name] ? "\[[tcl::mathfunc::max {*}[dict get $widths $name]]:0\] " : ""}]
      puts $stream "  [string map {bidirect inout} $direction] $range$name;"
    }
    puts $stream "  $design u_block ([join [lmap port $scalar {string cat .$port ($port)}] {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $views/check/${design}_chip.v
    quiet model_link {link_design ${design}_chip}

    # the block's clocks and output loads on the wrapper
    set block_clocks [dict get $block_tables [lindex $::env(CORNERS) 0] clock]
    set model_clocks {}
    foreach corner $::env(CORNERS) {
      foreach lib_pin [get_lib_pins -quiet ${design}_$corner/$design/*] {
        if {[get_property $lib_pin is_clock]} {
          lappend model_clocks [get_property $lib_pin name]
        }
      }
    }
    set model_clocks [lsort -unique $model_clocks]
    set clock_ports [lsort [lmap {name clock} $block_clocks {lindex $clock 1}]]
    dict for {name clock} $block_clocks {
      create_clock -name $name -period [lindex $clock 0] [get_ports [lindex $clock 1]]
    }
    set_propagated_clock [all_clocks]
    dict for {name load} [dict get $block_tables [lindex $::env(CORNERS) 0] load] {
      set_load $load [get_ports $name]
    }
    verdict model_clocks [expr {$model_clocks eq $clock_ports && [llength $clock_ports] > 0}] \
      "clock pins of the models: $model_clocks, clocked ports of the block: $clock_ports"

    # The models' setup and clock-to-output must follow the block's own port timing. A model
    # keeps one arc a port and clock, tabled over input slew and output load, so a figure read
    # between or below the table points may differ slightly from the block's.
    set tolerance_ps 5.0
    set tolerance_share 0.02
    set model_tables {}
    foreach corner $::env(CORNERS) {
      set model [port_timing [list -scenes $corner]]
      dict set model_tables $corner $model
      set stream [open $views/check/model.$corner.txt w]
      dict for {key value} $model {
        puts $stream [format "%s %s %s %.3f" {*}$key $value]
      }
      close $stream

      # Ports bounded by a maximum delay without clock latency, the asynchronous resets, have
      # no setup relation in the block to set against the model's arc.
      set block {}
      set bounded {}
      dict for {key value} [dict get $block_tables $corner timing] {
        if {[lindex $key 0] eq "max_delay"} {
          lappend bounded [lindex $key 1]
          dict unset model [lreplace $key 0 0 setup]
        } else {
          dict set block $key $value
        }
      }
      set worst 0.0
      set worst_key {}
      set off {}
      set one_side {}
      foreach key [lsort -unique [concat [dict keys $block] [dict keys $model]]] {
        if {![dict exists $block $key] || ![dict exists $model $key]} {
          lappend one_side "[join $key] only in the [expr {[dict exists $block $key] ? "block" : "model"}]"
          continue
        }
        set block_value [dict get $block $key]
        set difference [expr {[dict get $model $key] - $block_value}]
        if {abs($difference) > abs($worst)} {
          set worst $difference
          set worst_key $key
        }
        if {abs($difference) > max($tolerance_ps, $tolerance_share * abs($block_value))} {
          lappend off [format "%s %s %s model %.1f block %.1f" {*}$key [dict get $model $key] $block_value]
        }
      }
      verdict model_timing_$corner [expr {[llength $off] == 0 && [llength $one_side] == 0 && [dict size $block] > 0}] \
        [format "%d figures, worst model minus block %+.1f ps (%s), beyond %.0f ps or %.0f%%: %s, on one side only: %s, not compared: %s" \
          [dict size $block] $worst [join $worst_key] $tolerance_ps [expr {100 * $tolerance_share}] [listed $off] [listed $one_side] \
          [listed [lsort -unique $bounded]]]
    }

    # A fast model written in a session that also held the slow corner carries nearly the
    # slow clock-to-output, which hides hold misses. The kit's fast cells are far faster
    # than its slow ones, so the fast model must be faster on every output, and by more than
    # a fifth on most.
    set slow [lindex $::env(CORNERS) 0]
    set fast [lindex $::env(CORNERS) 1]
    set fast_ratio 0.8
    set ratios {}
    set not_faster {}
    dict for {key late} [dict get $model_tables $slow] {
      if {[lindex $key 0] ne "clock_to_output" || ![dict exists $model_tables $fast $key]} {
        continue
      }
      set early [dict get $model_tables $fast $key]
      lappend ratios [expr {$early / $late}]
      if {$early >= $late} {
        lappend not_faster "[lindex $key 1] $early >= $late"
      }
    }
    set ratios [lsort -real $ratios]
    set median [lindex $ratios [expr {[llength $ratios] / 2}]]
    verdict model_fast_corner [expr {[llength $not_faster] == 0 && $median ne "" && $median <= $fast_ratio}] [expr {$median eq "" ? "no clock-to-output figures" : [format \
      "fast over slow clock-to-output %.2f to %.2f, median %.2f, not faster: %s" [lindex $ratios 0] [lindex $ratios end] \
      $median [listed $not_faster]]}]
  }

  ports {
    # the block's own port timing at one corner, from the netlist, its parasitics and the
    # SDC copy that the model was written from, read in the same order
    set corner $::env(VIEW_CORNER)
    source $::env(PLATFORM_TCL)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
      read_lef $lef
    }
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      read_liberty $lib
    }
    read_verilog $views/$design.v
    quiet netlist_link {link_design $design}
    quiet spef_read {read_spef $views/$design.$corner.spef}

    # The port delays are set against a reference pin, which OpenSTA cannot unset, so they are
    # left out of the copy read here. The model does not depend on them.
    file mkdir $views/check
    set stream [open $views/$design.$corner.model.sdc]
    set lines [split [read $stream] "\n"]
    close $stream
    set stream [open $views/check/$design.$corner.ports.sdc w]
    puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_(input|output)_delay\s}] "\n"]
    close $stream
    set ::clock_tree_built 1
    quiet model_sdc_read {read_sdc $views/check/$design.$corner.ports.sdc}
    set_propagated_clock [all_clocks]
    read_spef $views/$design.$corner.spef

    # write_timing_model leaves out clock uncertainty and every timing derate, which the chip
    # sets on its own paths, so the block is timed without them here too.
    set_clock_uncertainty -setup 0 [all_clocks]
    set_clock_uncertainty -hold 0 [all_clocks]
    unset_timing_derate

    set stream [open $views/check/ports.$corner.txt w]
    foreach clock [all_clocks] {
      set sources [get_property $clock sources]
      puts $stream "clock [get_name $clock] [get_property $clock period] [get_full_name [lindex $sources 0]]"
    }
    foreach port [get_ports *] {
      puts $stream "port [get_full_name $port] [get_property $port direction]"
    }
    foreach port [all_outputs] {
      puts $stream [format "load %s %.4f" [get_full_name $port] [expr {1e15 * [sta::port_ext_pin_cap $port max]}]]
    }
    set figures [port_timing {}]
    dict for {key value} $figures {
      puts $stream [format "%s %s %s %.3f" {*}$key $value]
    }
    close $stream
    puts "views_check: clock latency at the registers at $corner, without derates"
    foreach clock [all_clocks] {
      report_clock_latency -clock $clock
    }

    set setups [llength [lsearch -all -index 0 [dict keys $figures] setup]]
    verdict ports_$corner [expr {$setups > 0 && [dict size $figures] > $setups}] \
      "[llength [get_ports *]] ports, $setups setup and [expr {[dict size $figures] - $setups}] clock-to-output figures"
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
    read_verilog $views/$design.v
    quiet netlist_link {link_design $design}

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
      quiet spef_read_$corner {read_spef -corner $corner $views/$design.$corner.spef}
    }

    # drivers without parasitics, of which only those with no load may pass
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set log [utl::teeStringEnd]
    # read line by line: a regular expression over the whole report took longer than
    # 23 minutes with 75,000 drivers listed
    set found 0
    set count 0
    set partial 0
    set listing {}
    set inside 0
    foreach line [split $log "\n"] {
      if {[regexp {^Found (\d+) unannotated drivers\.} $line -> count]} {
        set inside 1
      } elseif {[regexp {^Found (\d+) partially unannotated drivers\.} $line -> partial]} {
        set found $inside
        set inside 0
      } elseif {$inside && [string trim $line] ne ""} {
        lappend listing [string trim $line]
      }
    }
    if {$found && [llength $listing] != $count} {
      set found 0
    }
    set loaded {}
    if {$found} {
      foreach name $listing {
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

    quiet sdc_read_$::env(VIEW_MODE) {read_sdc $views/$design.$::env(VIEW_MODE).sdc}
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
    read_verilog $views/$design.lvs.v
    link_design $design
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
    puts "views_check: error: VIEW_CHECK must be abstract, ports, netlist or lvs"
    exit 1
  }
}

finish
