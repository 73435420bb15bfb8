# openroad -exit -no_splash tests/cases/eco_no_guides.tcl, with CASE_DB (routed database)
# and CASE_OUT (database to write); removes the global routes that the ECO stage starts from
read_db $::env(CASE_DB)

set count 0
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
    incr count
  }
}
if {$count == 0} {
  error "eco_no_guides: $::env(CASE_DB) holds no guides to remove"
}
puts "eco_no_guides: $count guides removed"

write_db $::env(CASE_OUT)
