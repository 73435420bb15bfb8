# openroad -exit -no_splash scripts/check_clock_rule.tcl, with FLOW_DB (routed database) and
# CLOCK_RULE_REPORT (the router's marker report, written) in the environment

proc stop {message} {
  puts "check_clock_rule: FAIL cannot decide: $message"
  exit 1
}

if {![info exists ::env(FLOW_DB)] || ![file isfile $::env(FLOW_DB)]} {
  stop "FLOW_DB must name an existing file"
}
if {![info exists ::env(CLOCK_RULE_REPORT)]} {
  stop "CLOCK_RULE_REPORT must name the report to write"
}
set report $::env(CLOCK_RULE_REPORT)
file delete -force $report
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(FLOW_DB) holds no block"
}

# nets that carry a non-default rule
set rule_nets [dict create]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    dict set rule_nets [$net getName] [$rule getName]
  }
}
if {[dict size $rule_nets] == 0} {
  stop "no net of $::env(FLOW_DB) carries a non-default rule"
}
set rules [lsort -unique [dict values $rule_nets]]
puts "check_clock_rule: [dict size $rule_nets] nets carry the rules [join $rules {, }]"

# first iteration of the detailed router over the routed block
# The stage routes' own marker counts do not hold a net to its rule near its pins: the router
# tapers such a wire there to the LEF's width and spacing and leaves it out of the rule's check.
# A router in a new session holds every shape of the net to the rule. Its first iteration on a
# connected block moves no wire; on route-4 the wire length and via count stayed as written.
# drt::check_drc was no use here: it leaves the rule out everywhere.
# The access points found when the block was routed are kept in the database and used
# as they are: computed again on route-7's routed block, they failed at a scan flop's SE
# pin (DRT-1231) before the first pass, so the check could not decide.
#
# In route-9 the router still stopped with DRT-1231 on a scan flop's SE pin with the
# stored access points. The ECO stage got past the same error by removing the wires of
# the nets on the named cell and on the cells touching it and computing the access points
# again, so this check does the same, up to four times, for nets without a non-default
# rule. Those nets are routed again by the first iteration, so markers at them judge new
# wires, and they are listed. A rule net on such a cell cannot be rerouted without
# losing what is checked, and the check then cannot decide.
set_routing_layers -signal M2-M7 -clock M5-M6
set_thread_count $::env(NUM_CORES)

proc access_pins {log} {
  set pins {}
  foreach line [split $log "\n"] {
    if {[regexp {DRT-1231\] Pin (\S+)} $line -> pin]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    stop "DRT-1231 names no pin"
  }
  return $pins
}

proc clear_around {pins} {
  global block rule_nets
  set nets [dict create]
  foreach pin $pins {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $name]]
    }
    if {$inst eq "NULL"} {
      stop "DRT-1231 names $pin, whose cell is not in the block"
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
    if {[dict exists $rule_nets $name]} {
      stop "DRT-1231 on [join $pins {, }], beside $name, which carries a non-default rule"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  return [dict keys $nets]
}

set rerouted {}
set access -no_pin_access
set start [clock seconds]
for {set attempt 0} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -droute_end_iter 0 -verbose 0 {*}$access} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$message ne "DRT-1231"} {
    stop "the router stopped: $message"
  }
  set pins [access_pins $log]
  if {$attempt == 4} {
    stop "DRT-1231 on [join $pins {, }] after four reroutes"
  }
  set cleared [clear_around $pins]
  lappend rerouted {*}$cleared
  set access {}
  puts "check_clock_rule: DRT-1231 on [join $pins {, }], the wires of [llength $cleared] nets on its cell and the cells touching it removed"
}
set rerouted [lsort -unique $rerouted]
set minutes [expr {([clock seconds] - $start) / 60.0}]
set counted [drt::detailed_route_num_drvs]

# markers of the report
set markers {}
if {[file exists $report]} {
  set stream [open $report]
  set type ""
  set sources {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      set sources {}
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> words]} {
      set sources [regexp -all -inline {\S+} $words]
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $type $sources $layer $x0 $y0 $x1 $y1]
    } elseif {[string trim $line] ne ""} {
      close $stream
      stop "unparsed line in $report: $line"
    }
  }
  close $stream
}
if {[llength $markers] != $counted} {
  stop "$report lists [llength $markers] markers, the router counted $counted"
}

# markers beside a net with a non-default rule, with its nearest pin
set dbu [$block getDbUnitsPerMicron]
set misses {}
set others 0
foreach marker $markers {
  lassign $marker type sources layer x0 y0 x1 y1
  set rule_sources {}
  foreach source $sources {
    if {[regexp {^net:(.+)$} $source -> name]} {
      # the report escapes bus brackets
      if {[$block findNet $name] eq "NULL"} {
        set name [string map {\\ ""} $name]
      }
      if {[$block findNet $name] eq "NULL"} {
        stop "marker net $name is not in the database"
      }
      if {[dict exists $rule_nets $name]} {
        lappend rule_sources $name
      }
    }
  }
  if {[llength $rule_sources] == 0} {
    incr others
    continue
  }
  set box [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  set nearest ""
  set nearest_distance 0
  foreach name $rule_sources {
    foreach iterm [[$block findNet $name] getITerms] {
      set pin [$iterm getBBox]
      set dx [expr {max(0, max([$pin xMin] - [lindex $box 2], [lindex $box 0] - [$pin xMax]))}]
      set dy [expr {max(0, max([$pin yMin] - [lindex $box 3], [lindex $box 1] - [$pin yMax]))}]
      set distance [expr {hypot($dx, $dy) / $dbu}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
        set nearest_distance $distance
      }
    }
  }
  lappend misses [format "%-3s %-16s (%.3f, %.3f) - (%.3f, %.3f)  %s  nearest clock pin %s at %.3f um" \
    $layer $type $x0 $y0 $x1 $y1 [join [lmap source $sources {string map {net: "" \\ ""} $source}] " "] $nearest $nearest_distance]
}

# verdict
set layers [dict create]
foreach miss $misses {
  dict incr layers [lindex $miss 0]
}
set stream [open $report a]
puts $stream "# clock rule misses: [llength $misses]"
foreach miss $misses {
  puts $stream "# $miss"
}
close $stream
foreach miss $misses {
  puts "check_clock_rule: miss $miss"
}
puts [format "check_clock_rule: %d markers in %.1f min, %d of them beside a net with a non-default rule" \
  [llength $markers] $minutes [llength $misses]]
if {[llength $rerouted] > 0} {
  puts "check_clock_rule: [llength $rerouted] nets routed again after DRT-1231: [join $rerouted { }]"
}
if {$others > 0} {
  puts "check_clock_rule: $others markers between nets without a non-default rule, listed in $report"
}
if {[llength $misses] > 0} {
  puts "check_clock_rule: FAIL [llength $misses] misses of the clock rule ([join [lmap {layer count} $layers {list $layer $count}] {, }])"
  exit 1
}
puts "check_clock_rule: PASS 0 misses of the clock rule on [dict size $rule_nets] nets"
