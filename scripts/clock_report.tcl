# clock arrivals at registers and SRAM clock pins, one corner a session
# FLOW_DB is the database, CORNERS the one corner to load, CLOCK_SPEF an extracted
# SPEF (else placement estimates) and CLOCK_REPORT the file to write. Run inside the
# flow's environment for the libraries.
foreach name {FLOW_DB FLOW_SDC CLOCK_REPORT CORNERS} {
  if {![info exists ::env($name)]} {
    error "clock_report: $name is not set"
  }
}
if {[llength $::env(CORNERS)] != 1} {
  error "clock_report: load one corner, not '$::env(CORNERS)'"
}
set corner $::env(CORNERS)
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
source [file dirname [file normalize [info script]]]/../flow/libraries.tcl
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(CLOCK_SPEF)
  }
  set source "extracted parasitics ([file tail $::env(CLOCK_SPEF)])"
} else {
  estimate_parasitics -placement
  set source "placement estimates"
}

# clock port of a clock pin, through the tree's buffers and gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    switch -glob [[$driver getMaster] getName] {
      ICG* {set net [[$driver findITerm CLK] getNet]}
      BUF* - CKBUF* {set net [[$driver findITerm A] getNet]}
      default {break}
    }
  }
  return ""
}

set registers [dict create]
set macros {}
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend macros "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  } elseif {[string match ICG* $master]} {
    incr gates
  } elseif {[string match SDF* $master] || [string match DFF* $master]} {
    set pin [get_pins [$inst getName]/CLK]
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
      error "clock_report: [$inst getName]/CLK has no single clock"
    }
    dict lappend registers $port $pin
  }
}

set lines [list "clock arrivals at the $corner corner from $source, $gates clock gates" ""]
lappend lines [format "%-10s %8s %10s %10s %10s %10s %14s" clock pins "min ps" "mean ps" "max ps" "skew ps" "max slew ps"]
dict for {port pins} $registers {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  set slews [lmap pin $pins {get_property $pin slew_max_rise}]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  lappend lines [format "%-10s %8d %10.1f %10.1f %10.1f %10.1f %14.1f" $port [llength $values] \
    $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}] [tcl::mathfunc::max {*}$slews]]
}
lappend lines "" [format "%-45s %10s %10s" "SRAM clock pin" "arrival ps" "slew ps"]
foreach name $macros {
  set pin [get_pins $name]
  lappend lines [format "%-45s %10.1f %10.1f" $name [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise]]
}

set stream [open $::env(CLOCK_REPORT) w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
