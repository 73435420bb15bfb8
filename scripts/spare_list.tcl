# openroad -exit -no_splash scripts/spare_list.tcl, with FLOW_DB (database) and SPARE_LIST
# (table to write) in the environment

proc stop {message} {
  puts "spare_list: error: $message"
  exit 1
}

foreach variable {FLOW_DB SPARE_LIST} {
  if {![info exists ::env($variable)]} {
    stop "$variable is not set"
  }
}
if {![file isfile $::env(FLOW_DB)]} {
  stop "$::env(FLOW_DB) not found"
}
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(FLOW_DB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# spares and their ties, by name
set spares {}
set ties {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match TIE* [[$inst getMaster] getName]]} {
    lappend ties $inst
  } else {
    lappend spares $inst
  }
}
if {[llength $spares] == 0} {
  stop "$::env(FLOW_DB) holds no spare cell"
}

# table, with faults
# A spare is taken to be in use once its output is connected; its inputs must stay tied low.
set faults {}
set rows [list [format "%-32s %-22s %10s %10s %s" name master x_um y_um orientation]]
set types [dict create]
foreach name [lsort -dictionary [lmap inst $spares {$inst getName}]] {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  lappend rows [format "%-32s %-22s %10.3f %10.3f %s" $name [$master getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient]]
  dict incr types [$master getName]
  if {![$inst isPlaced]} {
    lappend faults "$name is not placed"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      lappend faults "$name/[[$iterm getMTerm] getName] drives [$net getName]"
    }
    if {[$iterm isInputSignal]} {
      set tied 0
      if {$net ne "NULL"} {
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && [string match TIELO* [[[$driver getInst] getMaster] getName]]} {
            set tied 1
          }
        }
      }
      if {!$tied} {
        lappend faults "$name/[[$iterm getMTerm] getName] is not tied low"
      }
    }
  }
}
foreach inst $ties {
  if {![$inst isPlaced]} {
    lappend faults "[$inst getName] is not placed"
  }
}

# summary by type
set summary {}
set total_area 0.0
foreach type [lsort [dict keys $types]] {
  set master [[ord::get_db] findMaster $type]
  set count [dict get $types $type]
  set area [expr {$count * [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set total_area [expr {$total_area + $area}]
  lappend summary [format "%-22s %5d %9.3f um2" $type $count $area]
}
lappend summary [format "%-22s %5d %9.3f um2" total [llength $spares] $total_area]
set tie_master [expr {[llength $ties] ? [[[lindex $ties 0] getMaster] getName] : "none"}]
lappend summary [format "%-22s %5d ties (%s)" tie_cells [llength $ties] $tie_master]

set stream [open $::env(SPARE_LIST) w]
puts $stream [join $rows "\n"]
puts $stream ""
puts $stream [join $summary "\n"]
close $stream
puts [join $summary "\n"]

if {[llength $faults] > 0} {
  puts [join [lrange $faults 0 19] "\n"]
  stop "[llength $faults] faults in [llength $spares] spare cells"
}
puts "spare_list: [llength $spares] spare cells, [llength $ties] ties, written to $::env(SPARE_LIST)"
