# openroad -exit -no_splash tests/cases/grid_slvt_swap.tcl, with CASE_DB and CASE_OUT
# (database to write); moves standard cells to their SLVT twins in name order until
# 36% of them are SLVT, just over the limit of scripts/check_grid.tcl
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]

set others {}
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILL|DECAP)} $name] || ![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem vt]} {
    continue
  }
  incr cells
  if {$vt eq "SL"} {
    incr slvt
  } else {
    lappend others [$inst getName]
  }
}

foreach inst_name [lsort $others] {
  if {$slvt > 0.36 * $cells} {
    break
  }
  set inst [$block findInst $inst_name]
  regexp {^(.*_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}
puts [format "grid_slvt_swap: %d of %d cells SLVT, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]

write_db $::env(CASE_OUT)
