# ==============================================================================
# report_classes.tcl
# Failing paths of a routed database by class, at the speed grade of the SDC
# ==============================================================================

# Run alone on a routed database with IN_DB, SPEF_DIR (the corner SPEF files
# of parasitics.tcl), SDC_MODE, SDC_GRADE and REPORT. Setup is timed at the
# slow corner and hold at the fast one, and every endpoint that fails is
# counted once, in the class of its worst path. The classes, in the order in
# which a path is tested against them:
#   resets        from rst_n or axi_rst_n, or into a register's reset pin
#   pass-through  from or to a pt_* port
#   ports         from or to any other port
#   SRAM reads    from an SRAM's clock pin
#   SRAM writes   into an SRAM's input pin
#   ACS loop      from a lane's path metric to a path metric of that lane
#   others        the rest
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set_thread_count $flow_threads

read_design $::env(IN_DB)
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints siegenite_bte.sdc]
set_propagated_clock [all_clocks]
set_corner_rc
read_corner_spefs $::env(SPEF_DIR)

# Worst slack of every class, passing ones too, within this window in ns
set slack_window 4.0

set class_names {resets pass-through ports {SRAM reads} {SRAM writes} {ACS loop} others}

proc path_class {start end} {
  set start_port [expr {[string first / $start] < 0}]
  set end_port   [expr {[string first / $end] < 0}]
  if {[regexp {^(rst_n|axi_rst_n)$} $start] || [regexp {/RESET_B$} $end]} {
    return resets
  }
  if {($start_port && [string match pt_* $start]) || ($end_port && [string match pt_* $end])} {
    return pass-through
  }
  if {$start_port || $end_port} {
    return ports
  }
  if {[string match *u_macro/* $start]} {
    return {SRAM reads}
  }
  if {[string match *u_macro/* $end]} {
    return {SRAM writes}
  }
  if {[regexp {^(u_sched\.g_lane\\?\[[0-9]+\\?\])\.u_lane\.path_metric} $start -> start_lane]
      && [regexp {^(u_sched\.g_lane\\?\[[0-9]+\\?\])\.u_lane\.path_metric} $end -> end_lane]
      && $start_lane eq $end_lane} {
    return {ACS loop}
  }
  return others
}

set report [open $::env(REPORT) w]
puts $report "Grade $::env(SDC_GRADE), mode $::env(SDC_MODE), database $::env(IN_DB)"
puts $report ""
puts $report [format "%-6s %-13s %9s %10s  %s" Check Class Failing "Worst (ns)" "Worst start -> end"]

foreach {check min_max scene} {setup max slow hold min fast} {
  set groups($check) [dict create]
  set group_worst($check) [dict create]
  foreach name $class_names {
    set count($name) 0
    set worst($name) ""
  }
  set paths [find_timing_paths -path_delay $min_max -scenes $scene -slack_max $slack_window \
               -group_path_count 1000000 -endpoint_path_count 1]
  foreach path $paths {
    set start [get_full_name [get_property $path startpoint]]
    set end   [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    set name  [path_class $start $end]
    if {$worst($name) eq "" || $slack < [lindex $worst($name) 0]} {
      set worst($name) [list $slack $start $end]
    }
    if {$slack >= 0} {
      continue
    }
    incr count($name)
    set group "[regsub -all {\\?\[[0-9]+\\?\]} $start {[]}] -> [regsub -all {\\?\[[0-9]+\\?\]} $end {[]}]"
    dict incr groups($check) $group
    if {![dict exists $group_worst($check) $group] || $slack < [dict get $group_worst($check) $group]} {
      dict set group_worst($check) $group $slack
    }
  }
  foreach name $class_names {
    if {$worst($name) eq ""} {
      puts $report [format "%-6s %-13s %9d %10s" $check $name 0 "> $slack_window"]
    } else {
      lassign $worst($name) slack start end
      puts $report [format "%-6s %-13s %9d %10.3f  %s -> %s" $check $name $count($name) \
                      $slack $start $end]
    }
  }
  if {$check eq "setup"} {
    array set setup_worst [array get worst]
  }
}

# Failing endpoints by register group, bit and lane indexes taken out
foreach check {setup hold} {
  puts $report ""
  puts $report [format "%-6s %9s %10s  %s" $check Failing "WNS (ns)" "Group, start -> end"]
  set rows {}
  dict for {group number} $groups($check) {
    lappend rows [list [dict get $group_worst($check) $group] $number $group]
  }
  foreach row [lsort -real -index 0 $rows] {
    lassign $row slack number group
    puts $report [format "%-6s %9d %10.3f  %s" $check $number $slack $group]
  }
}
close $report

# The worst setup path of each class in full, at the slow corner
set paths_file [open $::env(REPORT).paths w]
foreach name $class_names {
  if {$setup_worst($name) ne ""} {
    lassign $setup_worst($name) slack start end
    puts $paths_file "== $name"
    puts $paths_file [with_output_to_variable text {
      report_checks -path_delay max -scenes slow -from [list $start] -to [list $end] \
        -fields {slew capacitance fanout} -digits 3
    }]
  }
}
close $paths_file
puts [exec cat $::env(REPORT)]
