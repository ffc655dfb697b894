source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# One corner per session, as sign-off times them, so that no arrival mixes
# the slow and fast libraries.
set corner $::env(RUN_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(RUN_ODB)

# Parasitics of the database as it stands: the extraction written beside it,
# else its global route, else its placement. Returns which of them was read.
proc load_parasitics {spef} {
  if {[file exists $spef]} {
    read_spef $spef
    return "extracted"
  }
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return "global route"
  }
  estimate_parasitics -placement
  return "placement"
}
