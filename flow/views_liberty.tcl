# ==============================================================================
# views_liberty.tcl
# Liberty timing model of one mode and corner
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $flow_threads

# One corner a session. With several corners loaded the model of the fast
# corner takes the slow clock-to-output, which hides hold misses at the top.
set corner       $::env(VIEW_CORNER)
set corner_names [list $corner]
read_design $::env(IN_DB)

# The constraints carry no driving cell, which the model would otherwise
# count into every arc from an input
set mode $::env(VIEW_MODE)
set ::clock_tree_built 1
set ::env(SDC_MODE) $mode
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(IN_SPEF)

write_timing_model -corner $corner -library_name ${top_module}_${mode}_$corner -cell_name $top_module $::env(OUT_LIB)
