# ==============================================================================
# views_spef.tcl
# Extracted parasitics of every corner
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set_thread_count $flow_threads

# The typical corner takes the nominal extraction unscaled
set corner_names {slow typical fast}
set corner_cap_scale(typical) 1.0

read_db $::env(IN_DB)
write_corner_spefs $::env(SPEF_DIR)
