# openroad -exit scripts/power_sources.tcl, with FLOW_DB (a database with the grid) and
# SOURCES_TOML (the file to write) in the environment
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# The chip grid lands on the M7 straps only at the north and south die edges, so each
# strap is fed at its two ends, 0.1 um inside the die.
set inset [expr {int(0.1 * $dbu)}]
set lines {}
lappend lines "# feed points at the ends of the M7 straps on the north and south die edges"
lappend lines "# written by scripts/power_sources.tcl from the power grid (make power-sources)"
lappend lines "\[power.sources\]"
foreach name {VDD VSS} {
  set points {}
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
        error "power_sources: an M7 strap of $name does not reach both die edges"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
      foreach y [list [expr {[$die yMin] + $inset}] [expr {[$die yMax] - $inset}]] {
        lappend points [format {["M7", %.3f, %.3f]} $x [expr {$y / $dbu}]]
      }
    }
  }
  if {[llength $points] == 0} {
    error "power_sources: $name has no M7 strap"
  }
  lappend lines "$name = \[\n  [join $points ",\n  "],\n\]"
}
set stream [open $::env(SOURCES_TOML) w]
puts $stream [join $lines "\n"]
close $stream
puts "power_sources: [llength $points] points a net written to $::env(SOURCES_TOML)"
