# clock arrivals at registers and SRAM clock pins, one corner a session
# FLOW_DB is the database, CORNERS the one corner to load, CLOCK_SPEF an extracted
# SPEF (else placement estimates) and CLOCK_REPORT the file to write. Run inside the
# flow's environment for the libraries. CLOCK_SKEW_LIMIT, where set, is the most
# that clk may spread over its registers, the early ones aside, and the report fails
# above it.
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
set dbu [$block getDbUnitsPerMicron]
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

# clock port of a clock pin through the tree, with the gates and early buffers on the way
proc clock_path {iterm} {
  set gates 0
  set early 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gates $early]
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
    if {[string match clkbuf_early_* [$driver getName]]} {
      set early 1
    }
    switch -glob [[$driver getMaster] getName] {
      ICG* {
        incr gates
        set net [[$driver findITerm CLK] getNet]
      }
      BUF* - CKBUF* {set net [[$driver findITerm A] getNet]}
      default {break}
    }
  }
  return [list "" $gates $early]
}

proc summary {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list [llength $values] $low [expr {$sum / [llength $values]}] $high [expr {$high - $low}]]
}

set classes [dict create]
set early_pins {}
set register_places {}
set macros {}
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend macros $iterm
      }
    }
  } elseif {[string match ICG* $master]} {
    incr gates
  } elseif {[string match SDF* $master] || [string match DFF* $master]} {
    set iterm [$inst findITerm CLK]
    lassign [clock_path $iterm] port depth early
    if {$port eq ""} {
      error "clock_report: [$inst getName]/CLK has no single clock"
    }
    set pin [get_pins [$inst getName]/CLK]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    if {$early} {
      lappend early_pins [list [$inst getName] $arrival]
      continue
    }
    dict lappend classes "$port all" [list $arrival $slew]
    dict lappend classes "$port [expr {$depth == 0 ? "ungated" : "behind $depth gate[expr {$depth > 1 ? "s" : ""}]"}]" [list $arrival $slew]
    if {$port eq "clk"} {
      lassign [$iterm getAvgXY] found x y
      lappend register_places [list $x $y $arrival]
    }
  }
}

set lines [list "clock arrivals at the $corner corner from $source, $gates clock gates" ""]
lappend lines [format "%-22s %7s %9s %9s %9s %9s %13s" "clock, registers" pins "min ps" "mean ps" "max ps" "skew ps" "max slew ps"]
foreach key [lsort [dict keys $classes]] {
  set entries [dict get $classes $key]
  lassign [summary [lmap entry $entries {lindex $entry 0}]] count low mean high spread
  lappend lines [format "%-22s %7d %9.1f %9.1f %9.1f %9.1f %13.1f" $key $count $low $mean $high $spread \
    [tcl::mathfunc::max {*}[lmap entry $entries {lindex $entry 1}]]]
}

# registers clocked early on purpose, apart from the skew above
lappend lines "" "registers clocked early on purpose: [llength $early_pins]"
foreach entry $early_pins {
  lappend lines [format "  %-45s %9.1f ps" {*}$entry]
}
if {[llength $early_pins]} {
  lassign [summary [lmap entry $early_pins {lindex $entry 1}]] count low mean high spread
  lappend lines [format "  %-45s %9.1f ps" "skew among them" $spread]
}

# SRAM clock pins against the 32 clk registers nearest to each pin
lappend lines "" [format "%-45s %10s %10s %14s %12s %12s" "SRAM clock pin" "arrival ps" "slew ps" "registers ps" "offset ps" "within um"]
foreach iterm $macros {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins $name]
  set arrival [get_property $pin arrival_max_rise]
  lassign [$iterm getAvgXY] found x y
  set near {}
  foreach place $register_places {
    lassign $place register_x register_y register_arrival
    lappend near [list [expr {abs($register_x - $x) + abs($register_y - $y)}] $register_arrival]
  }
  set near [lrange [lsort -integer -index 0 $near] 0 31]
  lassign [summary [lmap entry $near {lindex $entry 1}]] count low mean high spread
  lappend lines [format "%-45s %10.1f %10.1f %14.1f %12.1f %12.1f" $name $arrival [get_property $pin slew_max_rise] \
    $mean [expr {$arrival - $mean}] [expr {double([lindex [lindex $near end] 0]) / $dbu}]]
}

set verdict ""
if {[info exists ::env(CLOCK_SKEW_LIMIT)] && $::env(CLOCK_SKEW_LIMIT) ne ""} {
  lassign [summary [lmap entry [dict get $classes "clk all"] {lindex $entry 0}]] count low mean high spread
  set verdict [expr {$spread <= $::env(CLOCK_SKEW_LIMIT) ? "PASS" : "FAIL"}]
  lappend lines "" [format "%s  clk_skew %.1f ps over %d registers (at most %s)" $verdict $spread $count $::env(CLOCK_SKEW_LIMIT)]
}

set stream [open $::env(CLOCK_REPORT) w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
if {$verdict eq "FAIL"} {
  exit 1
}
