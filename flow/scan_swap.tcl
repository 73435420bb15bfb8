set block [ord::get_db_block]

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  error "scan_swap: the netlist has no scan_en port"
}
set scan_net [$scan_port getNet]

# synchronizer flops stay plain, so that no chain starts or ends on a first stage
# (the reset synchronizers are DFFASRHQN, with no scan twin)
set synchronizers {u_event_sync u_request_sync u_ack_sync u_link_sync}

set swapped [dict create]
set plain [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match DFF* $name]} {
    continue
  }
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
    dict incr plain "$name, no scan twin"
    continue
  }
  if {[regexp [join $synchronizers |] [$inst getName]]} {
    dict incr plain "$name, synchronizer"
    continue
  }

  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan_swap: $name of [$inst getName] has no scan twin SDFHx${drive}_ASAP7_75t_$vt"
  }

  # swapMaster refuses a master with more pins, so the flop is rebuilt under its own name
  set inst_name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }

  # SI takes the flop's own QN until the chains are stitched after placement
  [$flop findITerm SE] connect $scan_net
  [$flop findITerm SI] connect [dict get $nets QN]
  dict incr swapped [$twin getName]
}

# clock gates, transparent in shift
set gates 0
set gates_on_scan 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set tie_net [$enable getNet]
  if {$tie_net eq $scan_net} {
    incr gates_on_scan
    continue
  }

  set tie_driver ""
  if {$tie_net ne "NULL"} {
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie_driver [[$iterm getInst] getMaster]
      }
    }
  }
  if {$tie_driver eq "" || ![string match TIELO* [$tie_driver getName]]} {
    error "scan_swap: SE of [$inst getName] is neither scan_en nor tied low"
  }
  $enable disconnect
  $enable connect $scan_net
  incr gates

  # the tie cell goes when the clock gates were its only loads
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
  }
}

dict for {master count} $swapped {
  puts [format "scan_swap: %6d flops to %s" $count $master]
}
dict for {reason count} $plain {
  puts [format "scan_swap: %6d flops left plain: %s" $count $reason]
}
puts [format "scan_swap: %6d clock gates moved from tie-low to scan_en, %d on scan_en already" $gates $gates_on_scan]
