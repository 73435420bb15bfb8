# openroad -exit -no_splash tests/cases/eco_markers.tcl, with CASE_DB (routed database),
# CASE_REPORT (its router's -output_drc report) and CASE_OUT (a folder for the made
# reports). Holds flow/markers.tcl, which the ECO stage uses to tell live markers from
# stale ones, to three inputs:
#   - markers made at a wire of the database, in the router's format: all live;
#   - the same markers moved 3 um up and right, where the nets have no shape: all stale;
#   - the router's own markers in CASE_REPORT: all live (route-3 left four, each
#     between a via of a scan enable net and a VSS via stack). A report with none
#     leaves this part nothing to test, and the case fails.
read_db $::env(CASE_DB)
source [file dirname [file normalize [info script]]]/../../flow/markers.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $::env(CASE_OUT)

# markers at the first M3 point of the first 20 routed signal nets that have one
set made {}
foreach net [$block getNets] {
  if {[llength $made] == 20} {
    break
  }
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set dec [odb::dbWireDecoder]
  $dec begin [$net getWire]
  set layer ""
  while {1} {
    set op [$dec next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION} {
      set layer [[$dec getLayer] getName]
    } elseif {($op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT) && $layer eq "M3"} {
      lassign [$dec getPoint] x y
      lappend made [list [$net getName] [expr {($x + 9) / double($dbu)}] [expr {$y / double($dbu)}]]
      break
    }
  }
}
if {[llength $made] < 20} {
  error "eco_markers: only [llength $made] nets with an M3 wire in $::env(CASE_DB)"
}

# a marker 18 nm wide and 14 nm high beside the point, as the router writes one
proc write_report {path made shift} {
  set stream [open $path w]
  foreach entry $made {
    lassign $entry name x y
    set x [expr {$x + $shift}]
    set y [expr {$y + $shift}]
    puts $stream "violation type: Metal Spacing"
    puts $stream "\tsrcs: net:VSS net:$name"
    puts $stream [format "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer M3" $x $y [expr {$x + 0.018}] [expr {$y + 0.014}]]
  }
  close $stream
}

set failures {}
write_report $::env(CASE_OUT)/at_wires.rpt $made 0
lassign [classify_markers [read_markers $::env(CASE_OUT)/at_wires.rpt]] live stale
puts "eco_markers: markers at wires: [llength $live] live, [llength $stale] stale"
if {[llength $live] != 20 || [llength $stale] != 0} {
  lappend failures "markers at wires were not all live"
}

write_report $::env(CASE_OUT)/moved.rpt $made 3.0
lassign [classify_markers [read_markers $::env(CASE_OUT)/moved.rpt]] live stale
puts "eco_markers: markers moved 3 um: [llength $live] live, [llength $stale] stale"
if {[llength $live] != 0 || [llength $stale] != 20} {
  lappend failures "markers moved away from the wires were not all stale"
}

set routed [read_markers $::env(CASE_REPORT)]
lassign [classify_markers $routed] live stale
puts "eco_markers: the router's markers: [llength $live] live, [llength $stale] stale"
foreach marker $stale {
  puts "eco_markers: stale: [marker_text $marker]"
}
if {[llength $routed] == 0} {
  lappend failures "$::env(CASE_REPORT) has no markers to test"
} elseif {[llength $stale] != 0} {
  lappend failures "markers of the routed database were taken as stale"
}

if {[llength $failures] > 0} {
  error "eco_markers: FAIL: [join $failures {; }]"
}
puts "eco_markers: PASS"
