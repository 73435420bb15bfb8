# a placed database with one scan flop taken out of its chain: SI back on its own QN
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect [[$inst findITerm QN] getNet]
    break
  }
}
write_db $::env(CASE_DB)
