# openroad -exit -no_splash tests/cases/grid_extra_straps.tcl, with CASE_DB and CASE_OUT
# (database to write); adds twelve VDD straps on M7 between the grid's own, about 3 points
# of the M7 tracks, which takes the layer over the limit of scripts/check_grid.tcl
read_db $::env(CASE_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set layer [[ord::get_db_tech] findLayer M7]
set dbu [$block getDbUnitsPerMicron]

set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
for {set index 0} {$index < 12} {incr index} {
  set x [expr {[$core xMin] + round((5.0 + 8.0 * $index) * $dbu)}]
  odb::dbSBox_create $swire $layer $x [$core yMin] [expr {$x + round(0.544 * $dbu)}] [$core yMax] STRIPE
}
puts "grid_extra_straps: 12 straps of 0.544 um added on M7"

write_db $::env(CASE_OUT)
