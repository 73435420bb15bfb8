set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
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
file delete $views/$design.$corner.spef
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$design.$corner.spef
read_spef $views/$design.$corner.spef

# constraints
# The model is written from a copy of the SDC without set_driving_cell, because
# write_timing_model would add the driver into every input arc and the chip would then
# count its own driver twice. The SPEF is read again after the SDC, because a set_load
# made after read_spef is timed wrongly.
set stream [open $::env(FLOW_SDC)]
set lines [split [read $stream] "\n"]
close $stream
set stream [open $views/$design.$corner.model.sdc w]
puts $stream [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] "\n"]
close $stream
set ::clock_tree_built 1
read_sdc $views/$design.$corner.model.sdc
set_propagated_clock [all_clocks]

# The output loads are cleared as well, because a model written with them in place was seen
# to table each clock-to-output over the chip's load on top of the SDC's own.
set_load 0 [all_outputs]
read_spef $views/$design.$corner.spef

# timing model
write_timing_model -library_name ${design}_$corner -cell_name $design $views/$design.$corner.lib
