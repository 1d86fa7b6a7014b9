# ==============================================================================
# spef.tcl
# Corner SPEF files of a database, in a session of their own
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set_thread_count $flow_threads
read_db $::env(IN_DB)
write_corner_spefs $::env(SPEF_DIR)
