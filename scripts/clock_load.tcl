# capacitance on the clock nets by load, and instance power by class, on a placed database
# Power here is sta::instance_power at the first corner with the flow's default activity,
# good only to compare two databases of one flow; the sign-off's listing is the figure.
foreach name {FLOW_DB FLOW_SDC CLOCK_LOAD_REPORT} {
  if {![info exists ::env($name)]} {
    error "clock_load: $name is not set"
  }
}
if {![file exists $::env(FLOW_DB)]} {
  error "clock_load: no database $::env(FLOW_DB)"
}
read_db $::env(FLOW_DB)
set block [ord::get_db_block]

source [file dirname [file normalize [info script]]]/../flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set scene [sta::cmd_scene]

proc load_class {master} {
  if {[string match SDF* $master] || [string match DFF* $master]} {
    return registers
  } elseif {[string match ICG* $master]} {
    return gates
  } elseif {[string match fake* $master]} {
    return macros
  }
  return buffers
}

# clock pins by the Liberty capacitance of each, wire from the estimate
set pin_cap [dict create registers 0.0 gates 0.0 buffers 0.0 macros 0.0]
set pin_count [dict create registers 0 gates 0 buffers 0 macros 0]
set wire_cap 0.0
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sta_net [sta::find_net [$net getName]]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    error "clock_load: no timing net for [$net getName]"
  }
  incr clock_nets
  set wire_cap [expr {$wire_cap + 1e15 * [$sta_net wire_capacitance $scene max]}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set key [$master getName]/[[$iterm getMTerm] getName]
    if {![info exists lib_cap($key)]} {
      set lib_pin [lindex [get_lib_pins */$key] 0]
      if {$lib_pin eq ""} {
        error "clock_load: no Liberty pin $key"
      }
      set lib_cap($key) [get_property $lib_pin capacitance]
    }
    set class [load_class [$master getName]]
    dict set pin_cap $class [expr {[dict get $pin_cap $class] + $lib_cap($key)}]
    dict incr pin_count $class
  }
}

# instance power by the classes of the sign-off's split
set power [dict create]
set count [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {[string match TAPCELL* $master] || [string match FILLER* $master] || [string match DECAP* $master]} {
    continue
  }
  if {[string match fake* $master]} {
    set class macros
  } elseif {[string match ICG* $master]} {
    set class "clock gates"
  } elseif {[string match SDF* $master] || [string match DFF* $master]} {
    set class registers
  } elseif {[string match clkbuf* $name] || [string match delaybuf* $name]} {
    set class "tree buffers"
  } elseif {[string match hold* $name]} {
    set class "hold buffers"
  } else {
    set class "other logic"
  }
  set total [lindex [sta::instance_power [sta::find_instance $name] $scene] 3]
  dict set power $class [expr {[dict exists $power $class] ? [dict get $power $class] + $total : $total}]
  dict incr count $class
}

set lines [list "clock load of [file tail $::env(FLOW_DB)] on $clock_nets clock nets" ""]
lappend lines [format "%-14s %8s %10s" load pins fF]
dict for {class cap} $pin_cap {
  lappend lines [format "%-14s %8d %10.1f" $class [dict get $pin_count $class] $cap]
}
lappend lines [format "%-14s %8s %10.1f" wire "" $wire_cap]
lappend lines [format "%-14s %8s %10.1f" all "" [expr {$wire_cap + [tcl::mathfunc::double [expr [join [dict values $pin_cap] +]]]}]]
lappend lines "" [format "%-14s %8s %10s" class cells mW]
foreach class {"tree buffers" "clock gates" registers "hold buffers" "other logic" macros} {
  if {[dict exists $power $class]} {
    lappend lines [format "%-14s %8d %10.3f" $class [dict get $count $class] [expr {1e3 * [dict get $power $class]}]]
  }
}
set stream [open $::env(CLOCK_LOAD_REPORT) w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
