# One corner's libraries, the final database and its parasitics

set_thread_count $::env(VIEW_THREADS)
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# Views are written from extracted parasitics. Placement estimates serve only
# to try the view scripts on a layout that the extractor refuses, and every
# view written from them says so in its header.
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
  set parasitics_note "extracted parasitics"
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  set parasitics_note "placement estimates, not extracted parasitics"
}
