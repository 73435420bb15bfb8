# The tree stage names each buffer that it adds and the net behind it alike. A Verilog
# reader refuses a net and a cell of one name, and a SPEF reader takes a node of such a
# net for a pin of the cell, so the net loses its parasitics. Such nets take a suffix
# before any SPEF or netlist is written.
set renamed_nets [dict create]
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename ${name}_net
    dict set renamed_nets $name ${name}_net
  }
}
puts "net_names: [dict size $renamed_nets] nets renamed apart from instances"
