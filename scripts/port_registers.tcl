# port registers of each clock and their clock arrival against the clock's mean, with
# the scan chain ends marked, one corner a session
foreach name {FLOW_DB FLOW_SDC PORT_REPORT} {
  if {![info exists ::env($name)]} {
    error "port_registers: $name is not set"
  }
}
foreach name {FLOW_DB PORT_SPEF} {
  if {[info exists ::env($name)] && ![file exists $::env($name)]} {
    error "port_registers: no file $::env($name)"
  }
}
read_db $::env(FLOW_DB)
set block [ord::get_db_block]

source [file dirname [file normalize [info script]]]/../flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
if {[info exists ::env(PORT_SPEF)]} {
  read_spef $::env(PORT_SPEF)
  set source "extracted parasitics ([file tail $::env(PORT_SPEF)])"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set source "placement estimates"
}
set_propagated_clock [all_clocks]

proc is_register {inst} {
  return [expr {![$inst isBlock] && [$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]]}]
}

# ports timed against the mean arrival: every signal port but clocks, resets and scan controls
set skipped {^(clk|ahb_hclk|ts_clk|rst_n|ahb_hresetn|ts_rst_n|scan_en|scan_mode)$}
set registers [dict create]

# forward from the inputs through logic
set seen [dict create]
set queue {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && ![regexp $skipped [$bterm getName]]} {
    lappend queue [$bterm getNet]
  }
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      if {[[$iterm getMTerm] getName] ni {CLK SE}} {
        dict set registers [$inst getName] 1
      }
    } elseif {![$inst isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}

# backward from the outputs through logic
set seen [dict create]
set queue {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT"} {
    lappend queue [$bterm getNet]
  }
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      dict set registers [$inst getName] 1
    } elseif {![$inst isBlock]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal]} {
          lappend queue [$input getNet]
        }
      }
    }
  }
}
if {![dict size $registers]} {
  error "port_registers: no port register found"
}

# chain ends, through the port buffers
set ends [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[} [$bterm getName]]} {
    set queue [list [$bterm getNet]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          dict set ends [$inst getName] "first of [$bterm getName]"
        } elseif {[$inst findITerm Y] ne "NULL"} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
  } elseif {[regexp {^scan_out\[} [$bterm getName]]} {
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        break
      }
      if {[[$driver getMTerm] getName] eq "QN"} {
        dict set ends [[$driver getInst] getName] "last of [$bterm getName]"
        break
      }
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
}

set lines [list "port registers at the [sta::cmd_scene] corner from $source" ""]
lappend lines [format "%-8s %6s %10s %10s %10s %10s" clock count "mean ps" "min ps" "max ps" "skew ps"]
set details {}
foreach clock {clk ahb_hclk ts_clk} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {!$count} {
    error "port_registers: no register arrival on $clock"
  }
  set mean [expr {$total / $count}]
  set offsets {}
  dict for {name found} $registers {
    set pin [get_pins $name/CLK]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne $clock} {
      continue
    }
    set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
    lappend offsets [list $offset $name [expr {[dict exists $ends $name] ? [dict get $ends $name] : ""}]]
  }
  set offsets [lsort -real -index 0 $offsets]
  set low [lindex $offsets 0 0]
  set high [lindex $offsets end 0]
  lappend lines [format "%-8s %6d %10.1f %10.1f %10.1f %10.1f" $clock [llength $offsets] $mean $low $high \
    [expr {max(abs($low), abs($high))}]]
  set shown [dict create]
  foreach entry [concat [lrange $offsets 0 4] [lrange $offsets end-9 end]] {
    dict set shown [lindex $entry 1] [format "%-8s %8.1f  %-50s %s" $clock {*}$entry]
  }
  lappend details {*}[dict values $shown]
}
lappend lines "" "earliest five and latest ten of each clock, ps from the mean" {*}$details
set stream [open $::env(PORT_REPORT) w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
