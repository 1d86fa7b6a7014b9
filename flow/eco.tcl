# ==============================================================================
# eco.tcl
# Timing repair on the routed database, with extracted parasitics
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
set flow_dir [file dirname [file normalize [info script]]]

set report_dir [file dirname $::env(OUT_DB)]
file mkdir $report_dir
set sdc_file   [file join [file dirname [info script]] .. constraints siegenite_bte.sdc]

# Rounds of repair, each followed by routing of the changed nets. The margin
# covers the gap between this session's timing and sign-off's, which read
# the same scaled extraction in different sessions.
set eco_rounds_max    3
set eco_setup_margin  0.03

# The speed grade's routed layouts came out of the tree and global route
# with single paths near zero, such as a traceback product bit whose last
# gate drove a long wire at 1 ns of slew, so repair aims for 0.1 ns there
if {$speed_grade == 164} {
  set eco_setup_margin 0.10
}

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

# The reset bypass is timed too. In shift mode the reset inputs reach the
# register groups' load logic through it, bounded like every reset path,
# while the earlier stages only see the synchronized reset with a whole AXI
# period, and repair had left a chain of 20 buffers on it.
unset_case_analysis [get_ports test_mode]

set_corner_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc slacks {} {
  return [list \
    [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}] \
    [expr {[sta::worst_slack_scene [sta::find_scene slow] min] * 1e9}] \
    [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e9}]]
}

# Instances by name, with master and location, to find what a repair changed
proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

# The database as it stands goes to a second session, which extracts it and
# writes the corner files; this session only reads them, and so keeps the
# router's patches. The scan enable is held in every signed-off mode, so it
# is held here too.
set spef_round 0
proc timed_slacks {} {
  global report_dir flow_threads spef_round flow_dir
  incr spef_round
  set work_dir $report_dir/spef_$spef_round
  file mkdir $work_dir
  write_db $work_dir/state.odb
  exec env IN_DB=$work_dir/state.odb SPEF_DIR=$work_dir [info nameofexecutable] -exit -no_splash \
    -threads $flow_threads $flow_dir/spef.tcl > $work_dir/spef.log 2>@1
  file delete $work_dir/state.odb
  read_corner_spefs $work_dir
  set_case_analysis 0 [get_ports scan_en]
  set result [slacks]
  unset_case_analysis [get_ports scan_en]
  return $result
}

# Ports that switch in function and whose net meets logic with no buffer or
# delay cell between, as when timing repair has merged an input buffer into
# the gates that it drove. Clocks, the test controls and scan ports, which
# the modes hold or the chains own, and outputs that a tie cell drives, are
# left out.
proc bare_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net  [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0 ||
        [regexp {^(clk|axi_clk|test_mode|scan_.*)$} $name]} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[regexp {^sg13g2_tie} $master]} {
        set bare 0
        break
      }
      if {![regexp {^sg13g2_(buf|inv|dlygate|dly|antenna)[0-9a-z]*_?} $master]} {
        set bare 1
      }
    }
    if {$bare} {
      lappend ports $bterm
    }
  }
  return $ports
}

proc buffer_port {bterm} {
  set net  [$bterm getNet]
  set name [$bterm getName]
  regsub -all {[^A-Za-z0-9_]} $name _ base
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [lmap iterm [$net getITerms] {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    insert_buffer -buffer_cell $::port_buffer -load_pins $loads -location [near_port $name] \
      -buffer_name port_buffer_$base -net_name port_net_$base
  } else {
    insert_buffer -buffer_cell $::port_buffer -net [get_nets [$net getName]] -location [near_port $name] \
      -buffer_name port_buffer_$base -net_name port_net_$base
  }
}

set port_buffer sg13g2_buf_2

# ------------------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------------------

set log {}
lassign [timed_slacks] setup hold_slow hold_fast
lappend log [format "%-10s setup WNS %7.3f  hold WHS slow %7.3f fast %7.3f ns" routed $setup $hold_slow $hold_fast]
puts [lindex $log end]

set bare [bare_ports]
puts "Ports without a buffer: [llength $bare] ([join [lmap bterm $bare {$bterm getName}] {, }])"

set round 0
while {($setup < $eco_setup_margin || $hold_slow < 0 || $hold_fast < 0 || [llength $bare] > 0) &&
       $round < $eco_rounds_max} {
  incr round
  set before [snapshot]

  global_route -start_incremental
  foreach bterm $bare {
    buffer_port $bterm
  }
  set bare {}
  set_case_analysis 0 [get_ports scan_en]
  if {$setup < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
  }
  if {$hold_slow < 0 || $hold_fast < 0} {
    repair_timing -hold -hold_margin $hold_margin
  }
  unset_case_analysis [get_ports scan_en]
  puts "Buffers joined to the pass-through fences: [join_fences]"
  detailed_placement

  # Nets with a pin on a new, resized or moved cell lose their wires and are
  # routed again; new nets have none yet
  set after [snapshot]
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  set rerouted 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  set changed 0
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      incr changed
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/drc_eco_$round.rpt -verbose 0
  global_connect

  lassign [timed_slacks] setup hold_slow hold_fast
  lappend log [format "%-10s setup WNS %7.3f  hold WHS slow %7.3f fast %7.3f ns  (%d cells changed, %d nets rerouted)" \
    "round $round" $setup $hold_slow $hold_fast $changed $rerouted]
  puts [lindex $log end]
}

# ------------------------------------------------------------------------------
# Checks and output
# ------------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
  error "eco: the placement is not legal: $message"
}
if {[llength [bare_ports]] > 0} {
  error "eco: ports still without a buffer: [join [lmap bterm [bare_ports] {$bterm getName}] {, }]"
}

set violations 0
if {$round > 0} {
  set violations [regexp -all -line {^\s*violation type:} [exec cat $report_dir/drc_eco_$round.rpt]]
}

set summary [open $report_dir/eco_summary.rpt w]
foreach line $log {
  puts $summary $line
}
puts $summary [format "Router violations after the last round: %d" $violations]
close $summary
puts [exec cat $report_dir/eco_summary.rpt]

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def

# The parasitics of the last round are still loaded
set_case_analysis 0 [get_ports scan_en]
source [file join [file dirname [info script]] report_timing.tcl]

if {$violations > 0} {
  error "eco: $violations router violations after round $round; see $report_dir/drc_eco_$round.rpt"
}
