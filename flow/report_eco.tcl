# ==============================================================================
# report_eco.tcl
# Slack at the registers that a metal-only ECO changed
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set_thread_count $flow_threads

read_design $::env(IN_DB)
set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc [file join [file dirname [info script]] .. constraints siegenite_bte.sdc]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports scan_en]
set_corner_rc
read_corner_spefs $::env(SPEF_DIR)

# The changes as scripts/eco_diff.py writes them
source $::env(ECO_CHANGES)

set report [open $::env(REPORT) w]
puts $report [format "%-40s %10s %10s  %s" "Input pin ($::env(REPORT_LABEL))" "Setup slow" "Hold fast" "Worst setup start"]
foreach change $changes {
  set pin   [get_pins [dict get $change point]]
  set path  [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0]
  set start [get_full_name [get_property $path startpoint]]
  set setup [get_property $path slack]
  set hold  [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes fast] 0] slack]
  puts $report [format "%-40s %10.3f %10.3f  %s" [dict get $change point] $setup $hold $start]
}
close $report
puts [exec cat $::env(REPORT)]
