# a placed database with one spare cell taken into use and another unplaced, which
# the spare list must refuse
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_*_0 [$inst getName]] && ![string match *_tie_* [$inst getName]]} {
    lappend spares [$inst getName]
  }
}
set spares [lsort $spares]
if {[llength $spares] < 2} {
  error "spare_used: fewer than two spare cells in $::env(CASE_DB)"
}

set used [$block findInst [lindex $spares 0]]
$used setDoNotTouch 0
set net [odb::dbNet_create $block spare_case_net]
foreach iterm [$used getITerms] {
  if {[$iterm isOutputSignal]} {
    $iterm connect $net
  }
}

set unplaced [$block findInst [lindex $spares 1]]
$unplaced setPlacementStatus NONE

write_db $::env(CASE_OUT)
