set views $::env(VIEW_DIR)
file mkdir $views

read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# abstract
# Every layer that the block draws on, M1 to M7, is blocked over the whole block, as in the
# kit's own macro abstracts, because the supply straps and signal wires leave no track that
# the chip could safely use across it.
write_abstract_lef -bloat_occupied_layers $views/edt_wheel.lef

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
write_verilog -remove_cells [dict keys $physical] $views/edt_wheel.v

# Cells that repair added after the grid was built have no supply terminals connected in the
# database, so the grid's connection rules are applied again before the LVS netlist is written.
global_connect
write_verilog -include_pwr_gnd $views/edt_wheel.lvs.v
