read_db $::env(FLOW_BUILD)/6_2_route.odb
source [file dirname [file normalize [info script]]]/net_names.tcl

# Extraction encodes the wires of every net afresh and drops the router's patches.
# A detailed route after it in the same session routed every net again on top of the
# old wires, so this session writes only the SPEF and never the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FLOW_BUILD)/6_2_route.spef
