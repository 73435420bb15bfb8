set mode $::env(VIEW_MODE)
set design $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)

read_db $::env(VIEW_DB)
source $::env(PLATFORM_TCL)
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# The parasitics come before the SDC, so that the port delays are set against the mean
# clock arrival on the routed tree.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $views/$design.$corner.spef
}

# constraints as sign-off reads them
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

write_sdc -no_timestamp $views/$design.$mode.sdc
