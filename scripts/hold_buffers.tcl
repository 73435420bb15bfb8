# hold buffers of a database, counted by the path that each one delays
# FLOW_DB is the database, HOLD_REPORT the file to write and HOLD_LIMIT the most
# hold buffers that the block may carry. A hold buffer is an
# instance that repair named hold*. Its path is found by walking through buffers
# to the driving pin and to the loads. A shift path ends at a scan input (SI), and
# lies within one leaf when the launching and capturing flops share the net that
# clocks them.
foreach name {FLOW_DB HOLD_REPORT HOLD_LIMIT} {
  if {![info exists ::env($name)]} {
    error "hold_buffers: $name is not set"
  }
}
read_db $::env(FLOW_DB)
set block [ord::get_db_block]

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

# driving pin behind a chain of buffers: an instance pin or a port
proc source_of {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "hold_buffers: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [list pin $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# loads beyond a chain of buffers: instance pins and ports
proc loads_of {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[loads_of [[$inst findITerm Y] getNet]]
    } else {
      lappend found [list pin $iterm]
    }
  }
  return $found
}

proc clock_net {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  return [[$clock getNet] getName]
}

set counts [dict create "shift within a leaf" 0 "shift between leaves" 0 functional 0 ports 0]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr total
  lassign [source_of [[$inst findITerm A] getNet]] source_kind source
  set loads [loads_of [[$inst findITerm Y] getNet]]
  if {[llength $loads] == 0} {
    error "hold_buffers: [$inst getName] drives nothing"
  }
  set class functional
  if {$source_kind eq "port" || [lsearch -index 0 $loads port] >= 0} {
    set class ports
  } else {
    set shift 1
    foreach load $loads {
      if {[[[lindex $load 1] getMTerm] getName] ne "SI"} {
        set shift 0
      }
    }
    if {$shift} {
      set launch [clock_net [$source getInst]]
      set capture [lsort -unique [lmap load $loads {clock_net [[lindex $load 1] getInst]}]]
      set class [expr {$capture eq $launch ? "shift within a leaf" : "shift between leaves"}]
    }
  }
  dict incr counts $class
}

set lines [list "hold buffers in [file tail $::env(FLOW_DB)]: $total"]
dict for {class count} $counts {
  lappend lines [format "  %-22s %6d" $class $count]
}
set verdict [expr {$total <= $::env(HOLD_LIMIT) ? "PASS" : "FAIL"}]
lappend lines "$verdict  hold_buffers $total (at most $::env(HOLD_LIMIT))"
set stream [open $::env(HOLD_REPORT) w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]
if {$verdict eq "FAIL"} {
  exit 1
}
