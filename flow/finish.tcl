# ==============================================================================
# finish.tcl
# Fill cells, final checks and the final database
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
set flow_dir [file dirname [file normalize [info script]]]

set report_dir [file dirname $::env(OUT_DB)]
file mkdir $report_dir
set sdc_file   [file join [file dirname [info script]] .. constraints siegenite_bte.sdc]

set_thread_count $flow_threads

# ------------------------------------------------------------------------------
# Design and corners
# ------------------------------------------------------------------------------

read_design $::env(IN_DB)

set block [ord::get_db_block]

set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set_corner_rc

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fill alone, because the kit's decap cells break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set failures 0

proc verdict {pass item figure} {
  global failures checks
  set line [format "%s  %-24s %s" [expr {$pass ? "PASS" : "FAIL"}] $item $figure]
  lappend checks $line
  puts $line
  if {!$pass} {
    incr failures
  }
}

set checks {}

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
verdict [expr {$unplaced == 0}] placed "$unplaced instances unplaced"

set placement_fault [catch {check_placement -verbose} message]
verdict [expr {!$placement_fault}] legal_placement [expr {$placement_fault ? $message : "check_placement clean"}]

set supply_faults 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr supply_faults
      }
    }
  }
}
verdict [expr {$supply_faults == 0}] supply_pins "$supply_faults supply pins off their nets"

set decaps 0
foreach inst [$block getInsts] {
  if {[string match *decap* [[$inst getMaster] getName]]} {
    incr decaps
  }
}
verdict [expr {$decaps == 0}] no_decap "$decaps decap cells"

set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
      [$net getWire] eq "NULL"} {
    incr open_nets
  }
}
verdict [expr {$open_nets == 0}] routed_nets "$open_nets signal nets without wires"

set antennas [check_antennas -report_file $report_dir/antenna.rpt]
verdict [expr {$antennas == 0}] antennas "$antennas nets over the antenna rules"

drt::check_drc -output_file $report_dir/drc.rpt
set violations [regexp -all -line {^\s*violation type:} [exec cat $report_dir/drc.rpt]]
verdict [expr {$violations == 0}] router_rules "$violations markers"

foreach net {VDD VSS} {
  set grid_fault [catch {check_power_grid -net $net} message]
  verdict [expr {!$grid_fault}] grid_$net [expr {$grid_fault ? $message : "every shape connected"}]
}

set check_file [open $report_dir/checks.rpt w]
puts $check_file [join $checks "\n"]
close $check_file

if {$failures > 0} {
  error "finish: $failures final checks failed"
}

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# The database is written, so extraction may drop the router's patches here
write_corner_spefs $report_dir/spef
read_corner_spefs $report_dir/spef
set_case_analysis 0 [get_ports scan_en]
source [file join [file dirname [info script]] report_timing.tcl]
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
source [file join [file dirname [info script]] report_acs.tcl]

# The shift mode has constraints of its own, so it is timed in a session of
# its own on the same database and corner files
exec env IN_DB=$::env(OUT_DB) SPEF_DIR=$report_dir/spef REPORT_DIR=$report_dir SDC_MODE=scan_shift \
  [info nameofexecutable] -exit -no_splash -threads $flow_threads $flow_dir/report_acs.tcl \
  > $report_dir/scan_shift.log 2>@1
puts [exec head -1 $report_dir/scan_shift_setup.rpt]
