# openroad -exit -no_splash tests/cases/scan_gate_off.tcl, with CASE_DB (stitched database)
# and CASE_OUT (database to write); ties SE of the clock gate with the most scan flops low,
# so that they get no clock in shift while the chains still trace
read_db $::env(CASE_DB)
set block [ord::get_db_block]

proc scan_clocks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr count
    } elseif {[regexp {^(BUF|HB\d|INV|CKINV)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [scan_clocks [$output getNet]]
        }
      }
    }
  }
  return $count
}

set gate NULL
set most 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set count [scan_clocks $net]
  if {$count > $most} {
    set most $count
    set gate $inst
  }
}
if {$gate eq "NULL"} {
  error "scan_gate_off: no clock gate drives a scan flop in $::env(CASE_DB)"
}

set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R] scan_gate_off_tie]
$tie setLocation {*}[$gate getLocation]
$tie setPlacementStatus PLACED
set tie_net [odb::dbNet_create $block scan_gate_off_low]
[$tie findITerm L] connect $tie_net
[$gate findITerm SE] disconnect
[$gate findITerm SE] connect $tie_net
puts "scan_gate_off: SE of [$gate getName] tied low, $most scan flops behind it"

write_db $::env(CASE_OUT)
