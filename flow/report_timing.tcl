# ==============================================================================
# report_timing.tcl
# Setup and hold reports at the slow and fast corners
# ==============================================================================

# Sourced at the end of a stage, or run alone on a stage's database
if {![info exists report_dir]} {
  source [file join [file dirname [info script]] settings.tcl]
  set report_dir $::env(REPORT_DIR)
  read_design $::env(IN_DB)
  set ::env(SDC_MODE) func
  read_sdc [file join [file dirname [info script]] .. constraints siegenite_bte.sdc]
  set_corner_rc
  estimate_parasitics -placement
}
file mkdir $report_dir

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

proc failing_endpoints {scene min_max} {
  with_output_to_variable text {
    report_checks -path_delay $min_max -scenes $scene -slack_max 0 -group_path_count 100000 \
      -endpoint_path_count 1 -format end
  }
  set total  0
  set macros 0
  foreach line [split $text "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      incr total
      if {[string match "*RM_IHPSG13*" $line]} {
        incr macros
      }
    }
  }
  return [list $total $macros]
}

set summary [open $report_dir/timing_summary.rpt w]
puts $summary [format "%-8s %-6s %10s %12s %10s %14s" Corner Check "WNS (ns)" "TNS (ns)" Failing "at SRAM pins"]
foreach {scene min_max check} {slow max setup fast max setup slow min hold fast min hold} {
  set wns [expr {min(0.0, [sta::worst_slack_scene [sta::find_scene $scene] $min_max]) * 1e9}]
  set tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $min_max] * 1e9}]
  lassign [failing_endpoints $scene $min_max] total macros
  puts $summary [format "%-8s %-6s %10.3f %12.3f %10d %14d" $scene $check $wns $tns $total $macros]
}
close $summary

set area [open $report_dir/area.rpt w]
with_output_to_variable text {
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $area $text
close $area

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/setup_slow.rpt
report_checks -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
  -format end -digits 3 > $report_dir/setup_slow_ends.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/hold_fast.rpt

# One line for each of the 20 worst setup endpoints: slack, gates between
# the registers, the unit that launches, start and end
proc unit_of {name} {
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return "(top)"
  }
  if {[lindex $parts 0] eq "u_sched" && [llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

set ends {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1] {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![catch {get_cells -of_objects $pin} cell] && $cell ne ""} {
      lappend cells [get_full_name $cell]
    }
  }
  set start [get_full_name [get_property $path startpoint]]
  lappend ends [list [get_property $path slack] [expr {max(0, [llength [lsort -unique $cells]] - 2)}] \
    [unit_of $start] $start [get_full_name [get_property $path endpoint]]]
}
set worst [open $report_dir/worst_paths.rpt w]
puts $worst [format "%9s %6s  %-22s %s" "Slack" "Depth" "Unit" "Start -> end"]
foreach entry [lrange [lsort -real -index 0 $ends] 0 19] {
  lassign $entry slack depth unit start end
  puts $worst [format "%9.3f %6d  %-22s %s -> %s" $slack $depth $unit $start $end]
}
close $worst

puts [exec cat $report_dir/timing_summary.rpt]
puts [exec cat $report_dir/worst_paths.rpt]
