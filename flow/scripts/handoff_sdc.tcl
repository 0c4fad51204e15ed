# One mode's constraints of a routed level, written out as plain SDC (HANDOFF_SDC to HANDOFF_SDC_OUT)

# Libraries and parasitics of all three corners
set corners {slow typical fast}
set kit_libs {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
set ::env(CORNERS) $corners
foreach corner $corners {
  set ::env([string toupper $corner]_LIB_FILES) [concat $::env([dict get $kit_libs $corner]) \
    [string map [list CORNER $corner] $::env(VIEW_MACRO_LIBS)]]
}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The committed file is read as sign-off reads it: test inputs held by the mode, and
# port delays from the register nearest the mean clock arrival at every corner, which
# needs the sign-off package's at_mean_arrival. The written SDC names that register as
# the reference pin and needs no package.
unset -nocomplain ::env(AFF_FLOW)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_sdc -no_timestamp $::env(HANDOFF_SDC_OUT)
