# ==============================================================================
# report_acs.tcl
# ACS loop paths and the worst scan shift path
# ==============================================================================

# Sourced at the end of a stage in func mode, or run alone on a stage's
# database with IN_DB, REPORT_DIR, SDC_MODE and SPEF_DIR (the corner SPEF
# files of parasitics.tcl). Alone in scan_shift mode it reports the worst
# shift path; otherwise it reports the ACS loop.
if {![info exists report_dir]} {
  source [file join [file dirname [info script]] settings.tcl]
  source [file join [file dirname [info script]] parasitics.tcl]
  set report_dir $::env(REPORT_DIR)
  set_thread_count $flow_threads
  read_design $::env(IN_DB)
  set ::clock_tree_built 1
  read_sdc [file join [file dirname [info script]] .. constraints siegenite_bte.sdc]
  set_propagated_clock [all_clocks]
  set_corner_rc
  read_corner_spefs $::env(SPEF_DIR)
}
file mkdir $report_dir

set report_mode func
if {[info exists ::env(SDC_MODE)]} {
  set report_mode $::env(SDC_MODE)
}

# ------------------------------------------------------------------------------
# ACS loop
# ------------------------------------------------------------------------------

# The path metrics of each lane, launched and captured by that lane alone.
# The register-to-register delay runs from the launch clock pin to the D pin.
proc acs_loop_report {report_dir} {
  set lane_metrics [dict create]
  foreach cell [all_registers -cells] {
    if {[regexp {^(u_sched\.g_lane\\?\[[0-9]+\\?\])\.u_lane\.path_metric\\?\[} [get_full_name $cell] -> lane]} {
      dict lappend lane_metrics [regsub -all {\\} $lane {}] $cell
    }
  }
  if {[dict size $lane_metrics] == 0} {
    error "report_acs: no path metric registers (u_sched.g_lane\[N\].u_lane.path_metric)"
  }

  set loops {}
  dict for {lane cells} $lane_metrics {
    foreach path [find_timing_paths -path_delay max -scenes slow -from $cells -to $cells \
                    -group_path_count 5 -endpoint_path_count 1] {
      set start [get_full_name [get_property $path startpoint]]
      set clock_pin [get_pins [regsub {/[^/]+$} $start /CLK]]
      set delay [expr {[get_property $path arrival] - [get_property $clock_pin arrival_max_rise]}]
      lappend loops [list [get_property $path slack] $delay $lane $start \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  set loops [lsort -real -index 0 $loops]
  if {[llength $loops] == 0} {
    error "report_acs: no timed path between path metric registers"
  }

  set out [open $report_dir/acs_loop.rpt w]
  puts $out [format "ACS loop at slow, path metric to path metric in one lane (%d lanes, %d registers)" \
    [dict size $lane_metrics] [llength [concat {*}[dict values $lane_metrics]]]]
  puts $out ""
  puts $out [format "%9s %9s  %-18s %s" "Slack" "Reg-reg" "Lane" "Start -> end"]
  foreach entry [lrange $loops 0 4] {
    lassign $entry slack delay lane start end
    puts $out [format "%9.3f %9.3f  %-18s %s -> %s" $slack $delay $lane $start $end]
  }
  puts $out ""
  close $out

  lassign [lindex $loops 0] slack delay lane start end
  report_checks -path_delay max -scenes slow -from [get_pins $start] -to [get_pins $end] \
    -fields {slew capacitance fanout} -digits 3 >> $report_dir/acs_loop.rpt
  puts [exec head -8 $report_dir/acs_loop.rpt]
}

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

proc scan_shift_report {report_dir} {
  set path [lindex [find_timing_paths -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    error "report_acs: no setup path in scan_shift mode"
  }
  set out [open $report_dir/scan_shift_setup.rpt w]
  puts $out [format "Worst setup path in scan_shift at slow: %.3f ns, %s -> %s" \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
  puts $out ""
  close $out
  report_checks -path_delay max -scenes slow -group_path_count 1 -sort_by_slack -fields {slew capacitance fanout} \
    -digits 3 >> $report_dir/scan_shift_setup.rpt
  puts [exec head -1 $report_dir/scan_shift_setup.rpt]
}

if {$report_mode eq "scan_shift"} {
  scan_shift_report $report_dir
} else {
  acs_loop_report $report_dir
}
