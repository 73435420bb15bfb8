set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

# One corner per session. With both corners loaded, write_timing_model gives the fast
# model the slow clock-to-output, which hides hold misses at the chip level.
read_db $::env(VIEW_DB)
source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}

# parasitics
# ASAP7 has a single RC rule set, so the slow and fast SPEF come from the same tables.
# write_spef only logs a note when nothing was extracted, so an earlier SPEF is removed first
# and read_spef then stops the run.
file delete $views/edt_wheel.$corner.spef
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/edt_wheel.$corner.spef
read_spef $views/edt_wheel.$corner.spef

# constraints
# The model is written from a copy of the SDC without set_driving_cell, because
# write_timing_model would add the driver into every input arc and the chip would then
# count its own driver twice. The SPEF is read again after the SDC, because a set_load
# made after read_spef is timed wrongly.
set stream [open $::env(FLOW_SDC)]
set lines [split [read $stream] "\n"]
close $stream
set stream [open $views/edt_wheel.$corner.model.sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $stream
set ::clock_tree_built 1
read_sdc $views/edt_wheel.$corner.model.sdc
read_spef $views/edt_wheel.$corner.spef

# timing model
write_timing_model -library_name edt_wheel_$corner -cell_name edt_wheel $views/edt_wheel.$corner.lib
