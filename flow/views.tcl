set views $::env(VIEW_DIR)
set design $::env(DESIGN_NAME)
file mkdir $views

read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# abstract
# Every layer that the block draws on, M1 to M7, is blocked over the whole block, as in the
# kit's own macro abstracts, because the supply straps and signal wires leave no track that
# the chip could safely use across it.
write_abstract_lef -bloat_occupied_layers $views/$design.bloated.lef

# The bloated abstract also blocks the threshold-voltage layers of the cells, which mean
# nothing to the chip, so only the obstructions on M1 to the top routing layer are kept.
set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set metals {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
    lappend metals [$layer getName]
  }
}
set stream [open $views/$design.bloated.lef]
set lines [split [read -nonewline $stream] "\n"]
close $stream

set kept {}
set dropped {}
set in_obstruction 0
set keep 1
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set keep 1
  } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set keep [expr {$layer in $metals}]
    if {!$keep} {
      lappend dropped $layer
    }
  } elseif {$in_obstruction && ![regexp {^\s*RECT\s} $line]} {
    error "views: unexpected line among the obstructions of $design.bloated.lef: $line"
  }
  if {$keep} {
    lappend kept $line
  }
}
set stream [open $views/$design.lef w]
puts $stream [join $kept "\n"]
close $stream
file delete $views/$design.bloated.lef
puts "views: obstructions left out of the abstract: $dropped"

# physical-only masters: taps, fill and decap
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match ENDCAP* [$master getType]] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    dict set physical [$master getName] 1
  }
}
puts "views: physical-only masters left out of the netlist: [lsort [dict keys $physical]]"

# netlists
write_verilog -remove_cells [dict keys $physical] $views/$design.v

# Cells that repair added after the grid was built have no supply terminals connected in the
# database, so the grid's connection rules are applied again before the LVS netlist is written.
global_connect
write_verilog -include_pwr_gnd $views/$design.lvs.v
