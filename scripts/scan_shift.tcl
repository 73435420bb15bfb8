# openroad -exit -no_splash scripts/scan_shift.tcl, with SCAN_DB (database) and SCAN_OUT
# (output folder) in the environment; called by scripts/scan_shift.sh

set chain_clocks {clk clk clk clk clk clk clk clk ahb_hclk ts_clk}

proc stop {message} {
  puts "scan_shift: error: $message"
  exit 1
}

set failures 0
proc verdict {name ok detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [string trimright [format "%s  %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]]
}

foreach variable {SCAN_DB SCAN_OUT} {
  if {![info exists ::env($variable)]} {
    stop "$variable is not set"
  }
}
if {![file isfile $::env(SCAN_DB)]} {
  stop "$::env(SCAN_DB) not found"
}
read_db $::env(SCAN_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(SCAN_DB) holds no block"
}

# netlist without taps, fill and decap
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(SCAN_OUT)/netlist.v

# net walks
proc is_buffer {inst} {
  return [regexp {^(BUF|HB\d|INV|CKINV)} [[$inst getMaster] getName]]
}

proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# port at the root of a net, through buffers, inverters and the CLK pin of clock gates
set roots [dict create]
proc root_port {net} {
  global roots
  if {$net eq "NULL"} {
    return ""
  }
  set key [$net getName]
  if {[dict exists $roots $key]} {
    return [dict get $roots $key]
  }
  set source [driver $net]
  if {$source eq "NULL"} {
    set root ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set root [$bterm getName]
      }
    }
  } else {
    set inst [$source getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set root [root_port [[$inst findITerm CLK] getNet]]
    } elseif {[is_buffer $inst]} {
      set root [root_port [[$inst findITerm A] getNet]]
    } else {
      set root "[[$inst getMaster] getName] [$inst getName]"
    }
  }
  dict set roots $key $root
  return $root
}

# scan inputs and scan outputs reached from a net through buffers and inverters,
# each as {kind object inversions buffers}
proc scan_loads {net inversions buffers} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst $inversions $buffers]
    } elseif {[is_buffer $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend found {*}[scan_loads $next [expr {$inversions + [is_inverter $inst]}] [expr {$buffers + 1}]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inversions $buffers]
    }
  }
  return $found
}

# chains
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set channel [open $::env(SCAN_OUT)/chains.txt w]
set chained 0
set lengths {}
for {set chain 0} {$chain < 10} {incr chain} {
  set expected_clock [lindex $chain_clocks $chain]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    stop "no port scan_in\[$chain\]"
  }

  set length 0
  set inversions 0
  set buffers 0
  set problem ""
  set visited [dict create]
  set loads [scan_loads [$port getNet] 0 0]
  while {1} {
    if {[llength $loads] == 0} {
      set problem "ends after $length flops, reaching no scan input or scan output"
      break
    }
    if {[llength $loads] > 1} {
      set problem "branches after $length flops into [llength $loads] scan inputs or outputs"
      break
    }
    lassign [lindex $loads 0] kind object path_inversions path_buffers
    incr inversions $path_inversions
    incr buffers $path_buffers
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        set problem "ends on [$object getName] after $length flops"
      }
      break
    }

    set name [$object getName]
    if {[dict exists $visited $name]} {
      set problem "loops back to $name after $length flops"
      break
    }
    dict set visited $name 1
    incr length
    incr inversions

    set clock [root_port [[$object findITerm CLK] getNet]]
    if {$clock ne $expected_clock} {
      set problem "flop $name is clocked from '$clock', not $expected_clock"
      break
    }
    set enable [root_port [[$object findITerm SE] getNet]]
    if {$enable ne "scan_en"} {
      set problem "flop $name has SE from '$enable', not scan_en"
      break
    }
    set loads [scan_loads [[$object findITerm QN] getNet] 0 0]
  }

  if {$problem eq ""} {
    incr chained $length
    lappend lengths $length
    verdict chain_$chain 1 [format "%d flops on %s, %d buffers and inverters, %d inverting stages, %s" \
      $length $expected_clock $buffers $inversions [expr {$inversions % 2 ? "inverting" : "not inverting"}]]
    puts $channel "$chain $length [expr {$inversions % 2}]"
  } else {
    verdict chain_$chain 0 "scan_in\[$chain\] $problem"
    puts $channel "$chain 0 0"
  }
}
close $channel

verdict coverage [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in a chain"
if {[llength $lengths] == 10} {
  set core_lengths [lsort -integer [lrange $lengths 0 7]]
  verdict balance [expr {[lindex $core_lengths end] - [lindex $core_lengths 0] <= 1}] \
    "clk chains of [lindex $core_lengths 0] to [lindex $core_lengths end] flops"
}

set channel [open $::env(SCAN_OUT)/flops.txt w]
puts $channel $scan_flops
close $channel
exit [expr {$failures > 0}]
