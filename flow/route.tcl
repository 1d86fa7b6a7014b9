# ==============================================================================
# route.tcl
# Global route, antenna repair and detailed route
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set report_dir [file dirname $::env(OUT_DB)]
file mkdir $report_dir
set sdc_file   [file join [file dirname [info script]] .. constraints siegenite_bte.sdc]

set antenna_diode            sg13g2_antennanp
set antenna_ratio_margin     20
set route_setup_limit        -0.1

set_thread_count $flow_threads

# ------------------------------------------------------------------------------
# Design and corners
# ------------------------------------------------------------------------------

read_design $::env(IN_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc $sdc_file
if {$repair_test_bypass} {
  unset_case_analysis [get_ports test_mode]
}
set_propagated_clock [all_clocks]
set_corner_rc
set_dont_use $dont_use_cells

proc slack_summary {label} {
  set setup_wns [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
  set setup_tns [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene slow] max] * 1e9}]
  set hold_slow [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e9}]
  set hold_fast [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]
  puts [format "%-26s setup WNS %7.3f TNS %9.3f  hold WHS slow %7.3f fast %7.3f ns" \
    $label $setup_wns $setup_tns $hold_slow $hold_fast]
  return [list $setup_wns $setup_tns $hold_slow $hold_fast]
}

# ------------------------------------------------------------------------------
# Entry check
# ------------------------------------------------------------------------------

# Detailed routing takes most of an hour, so it starts only from a tree that
# meets setup within the limit by the placement estimate
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
lassign [slack_summary "After the tree"] entry_wns
set global_only [expr {[info exists ::env(ROUTE_STEPS)] && $::env(ROUTE_STEPS) eq "global"}]
if {$entry_wns < $route_setup_limit && $global_only} {
  puts [format "route: setup WNS %.3f ns at slow after the tree is below the limit of %.3f ns; global route only" \
    $entry_wns $route_setup_limit]
} elseif {$entry_wns < $route_setup_limit} {
  error [format "route: setup WNS %.3f ns at slow after the tree is below the limit of %.3f ns" \
    $entry_wns $route_setup_limit]
}
unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------------------
# Layers and tracks
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

# The floorplan lays tracks on the cells' grid: 0.48 um across, 0.42 um up
set track_faults 0
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1 || [$grid getNumGridPatternsY] != 1} {
    puts "route: $layer_name has no single track pattern in each direction"
    incr track_faults
    continue
  }
  set x_pitch [lindex [$grid getGridPatternX 0] 2]
  set y_pitch [lindex [$grid getGridPatternY 0] 2]
  if {$x_pitch != round(0.48 * $dbu) || $y_pitch != round(0.42 * $dbu)} {
    puts "route: $layer_name tracks step $x_pitch by $y_pitch database units"
    incr track_faults
  }
}
if {$track_faults > 0} {
  error "route: $track_faults layers are off the cells' track grid"
}

foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Overflow is read from the router's final table. The database is written
# either way, so that a congested route can be looked at.
proc route_overflow {text} {
  if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $text -> horizontal vertical total]} {
    error "route: no congestion table in the global router's output"
  }
  return $total
}

utl::teeStringBegin
global_route -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose
set overflow [route_overflow [utl::teeStringEnd]]
puts "Global route overflow: $overflow"

write_db  $report_dir/global.odb
write_def $report_dir/global.def
if {$overflow > 0} {
  error "route: global route overflows on $overflow track edges; see $report_dir/congestion.rpt"
}

# ROUTE_STEPS=global ends the run here, for a look at the congestion
if {$global_only} {
  estimate_parasitics -global_routing
  set_case_analysis 0 [get_ports scan_en]
  slack_summary "Global route"
  exit
}

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
slack_summary "Global route"
unset_case_analysis [get_ports scan_en]

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
puts "Buffers joined to the pass-through fences: [join_fences]"
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
set_case_analysis 0 [get_ports scan_en]
lassign [slack_summary "Global route, repaired"] global_wns
unset_case_analysis [get_ports scan_en]

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_ratio_margin
set antenna_global [check_antennas -report_file $report_dir/antenna_global.rpt]
puts "Antenna violations after repair on global routes: $antenna_global"

set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $antenna_diode} {
    incr diodes
  }
}
puts "Antenna diodes: $diodes"

global_connect
write_db  $report_dir/global.odb
write_def $report_dir/global.def

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# Touching the stop file ends the route at the next iteration
file delete $report_dir/stop_route
detailed_route \
  -output_drc          $report_dir/drc.rpt \
  -droute_stop_file    $report_dir/stop_route \
  -verbose             1

set antennas [check_antennas -report_file $report_dir/antenna.rpt]
puts "Antenna violations after detailed route: $antennas"

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db  $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

extract_parasitics -for_timing -ext_model_file $extraction_rules
set_case_analysis 0 [get_ports scan_en]
source [file join [file dirname [info script]] report_timing.tcl]
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
lassign [slack_summary "Detailed route"] route_wns route_tns route_hold_slow route_hold_fast

set violations 0
if {[file exists $report_dir/drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $report_dir/drc.rpt]]
}

set summary [open $report_dir/route_summary.rpt w]
puts $summary [format "%-34s %d" "Global route overflow" $overflow]
puts $summary [format "%-34s %.3f ns" "Setup WNS slow, global route" $global_wns]
puts $summary [format "%-34s %d" "Antenna diodes" $diodes]
puts $summary [format "%-34s %d" "Antenna violations, global route" $antenna_global]
puts $summary [format "%-34s %d" "Antenna violations, routed" $antennas]
puts $summary [format "%-34s %d" "Router violations" $violations]
puts $summary [format "%-34s %.3f ns" "Setup WNS slow" $route_wns]
puts $summary [format "%-34s %.3f ns" "Setup TNS slow" $route_tns]
puts $summary [format "%-34s %.3f ns" "Hold WHS slow" $route_hold_slow]
puts $summary [format "%-34s %.3f ns" "Hold WHS fast" $route_hold_fast]
puts $summary [format "%-34s %.3f ns" "Least SRAM clock lead slow" $sram_lead_worst(slow)]
puts $summary [format "%-34s %.3f ns" "Least SRAM clock lead fast" $sram_lead_worst(fast)]
close $summary
puts [exec cat $report_dir/route_summary.rpt]
