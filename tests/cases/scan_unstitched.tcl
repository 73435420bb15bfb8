# openroad -exit -no_splash tests/cases/scan_unstitched.tcl, with CASE_DB (stitched database)
# and CASE_OUT (database to write); puts every scan flop back on its own QN, as before stitching
read_db $::env(CASE_DB)
set block [ord::get_db_block]

set flops 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_input [$inst findITerm SI]
  $scan_input disconnect
  $scan_input connect [[$inst findITerm QN] getNet]
  incr flops
}
puts "scan_unstitched: $flops scan flops with SI on their own QN"

write_db $::env(CASE_OUT)
