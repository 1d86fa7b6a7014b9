# ==============================================================================
# place.tcl
# Global placement, repair and legal placement
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

set place_density 0.60
set report_dir    [file dirname $::env(OUT_DB)]
file mkdir $report_dir
set sdc_file      [file join [file dirname [info script]] .. constraints siegenite_bte.sdc]

set_thread_count $flow_threads

# ------------------------------------------------------------------------------
# Design and corners
# ------------------------------------------------------------------------------

read_design $::env(IN_DB)

set block [ord::get_db_block]

# Any warning while the constraints are read means a name that matches nothing
set ::env(SDC_MODE) func
utl::teeStringBegin
read_sdc $sdc_file
set sdc_log [utl::teeStringEnd]
if {[regexp -line {^.*(not found|does nothing).*$} $sdc_log line]} {
  error "place: the constraints name something that is not in the design: $line"
}

set_corner_rc
set_dont_use $dont_use_cells

# ------------------------------------------------------------------------------
# Checks before placement
# ------------------------------------------------------------------------------

# Inputs without a delay must be the resets, which set_max_delay bounds
with_output_to_variable open_inputs {check_setup -verbose -no_input_delay}
foreach line [split $open_inputs "\n"] {
  if {[regexp {^  (\S+)$} $line -> port] && $port ni {rst_n axi_rst_n}} {
    error "place: input $port has no input delay"
  }
}

# Endpoints that a set_max_delay alone bounds, such as a reset
# synchronizer's data input, count as constrained
with_output_to_variable open_ends {check_setup -verbose -unconstrained_endpoints}
foreach line [split $open_ends "\n"] {
  if {[regexp {^  (\S+)$} $line -> name]} {
    set pins [get_pins -quiet $name]
    set path ""
    if {[llength $pins] > 0} {
      with_output_to_variable path {report_checks -to $pins -format end}
    }
    if {![string match "*max_delay*" $path]} {
      error "place: endpoint $name is unconstrained"
    }
  }
}

with_output_to_variable setup_log {
  check_setup -verbose -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
}
if {[string match "*Warning*" $setup_log]} {
  puts $setup_log
  error "place: the constraints leave paths unconstrained"
}

# Macros must be placed, inside the core, on the manufacturing grid and apart
set grid   [[ord::get_db_tech] getManufacturingGrid]
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults 0
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "place: macro $name is [$inst getPlacementStatus], not fixed"
    incr macro_faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "place: macro $name lies outside the core"
    incr macro_faults
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    puts "place: macro $name is off the manufacturing grid"
    incr macro_faults
  }
}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
        [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts "place: macros [$first getName] and [$second getName] overlap"
      incr macro_faults
    }
  }
}
if {$macro_faults > 0} {
  error "place: $macro_faults macro placement faults"
}

# ------------------------------------------------------------------------------
# Netlist clean-up
# ------------------------------------------------------------------------------

# The flow leaves scan_en free, so that its net gets a buffer tree and the
# shift paths are timed; each sign-off mode holds it by case analysis.
unset_case_analysis [get_ports scan_en]
if {$repair_test_bypass} {
  unset_case_analysis [get_ports test_mode]
}

# Synthesis buffers go, tie trees included, and each tied pin gets its own
# tie cell next to it
remove_buffers
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]

buffer_ports -inputs -outputs

# The pass-through port buffers join their stage's fence. Left outside it,
# they stood beyond the fence's inner end or above the SRAMs' edge, and every
# bit crossed the fence's end twice.
set port_buffers 0
foreach {pattern side} {pt_in_* west pt_out_* east} {
  set group [$block findGroup passthru_$side]
  if {$group eq "NULL"} {
    error "place: no group passthru_$side"
  }
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        $group addInst $inst
        incr port_buffers
      }
    }
  }
}
puts "Pass-through port buffers fenced: $port_buffers"

# Each SRAM output goes straight into its capture flop. Repair would buffer
# these nets for the Liberty's capacitance limit, which no wire can meet.
set_dont_touch [get_nets -of_objects [get_pins -hierarchical */A_DOUT*]]

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# Channels between facing SRAMs hold the lag products, the lanes, traceback,
# estimator and intake, and fill past the 65% budget of a region when placed
# at the global target density. One site of padding on those units' cells
# moves the overflow into the spine, which stays near 53%. Up to release
# 1.1 the lag products took more, three sites in the base and two in the
# final revision, against overflow at the west window channel's mouth
# (R18); with the SRAM pin cells in place before global placement one site
# serves both revisions. The lanes take three: with the window channels'
# outer ends blocked, one site packed lane channels 0, 1 and 3 of the base
# to 65.4 to 67.9%, over the budget of 65%, and two sites left the final
# revision's lane 3 at 69.0% of its 70% (R21).
set padded_cells [get_cells {u_sched.u_lag.* u_sched.g_lane* u_traceback.* u_estimator.* u_intake.*}]
set_placement_padding -instances $padded_cells -right 1
set_placement_padding -instances [get_cells u_sched.g_lane*] -right 3
puts "Padded cells: [llength $padded_cells]"

# ------------------------------------------------------------------------------
# SRAM pin flops
# ------------------------------------------------------------------------------

# The flops that drive an SRAM's inputs, and the read capture with its
# enable mux, are put in front of their pins before global placement and
# held there through it, so that its routability passes see the SRAM buses
# that leave those rows for the spine; legal placement then packs them into
# the rows along the macro's edge. The placer alone leaves read captures
# halfway to their readers, and the SRAM output then drives a wire far
# longer than its tables cover. Moved only after global placement, as up to
# release 1.1, the buses crowded the west window channel's mouth, which
# global placement had filled without them (R21).
set pin_gap [expr {round(10.0 * [$block getDbUnitsPerMicron])}]

proc move_to_pin {inst iterm macro gap} {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    return
  }
  set pin [$iterm getBBox]
  set box [$macro getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - [[$inst getMaster] getWidth] / 2}]
  if {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax]} {
    set y [expr {[$box yMin] - $gap - [[$inst getMaster] getHeight]}]
  } else {
    set y [expr {[$box yMax] + $gap}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::pin_cells $inst
}

set moved 0
set ::pin_cells {}
foreach macro $macros {
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $macro} {
          continue
        }
        # Gates of the capture enable lead to the flop within a few steps
        for {set step 0} {$step < 4 && $inst ne ""} {incr step} {
          move_to_pin $inst $iterm $macro $pin_gap
          incr moved
          if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            break
          }
          set loads [[[$inst getFirstOutput] getNet] getITerms]
          set inst ""
          if {[llength $loads] == 2} {
            foreach next $loads {
              if {[$next isInputSignal]} {
                set inst [$next getInst]
              }
            }
          }
        }
      }
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} {
        move_to_pin [$driver getInst] $iterm $macro $pin_gap
        incr moved
      }
    }
  }
}
puts "Cells moved to SRAM pins: $moved"

# The outer 40% of each window channel gets a soft blockage, which keeps
# global placement out and lets legal placement pack the SRAM pin cells
# there. Logic at a window's outer end that belongs to the units below the
# corridor reached them only round the ends of the macro column, through
# the 10 um between the SRAMs and the die's edge, and overflowed there:
# lane 2 in the east window in both revisions (R21).
set window_outer_share 0.4
foreach {side lower upper} {west u_corr_sram_1 u_corr_sram_0 east u_corr_sram_3 u_corr_sram_2} {
  set lower_box [[$block findInst $lower.u_macro] getBBox]
  set upper_box [[$block findInst $upper.u_macro] getBBox]
  set width [expr {[$lower_box xMax] - [$lower_box xMin]}]
  if {$side eq "west"} {
    set x0 [$lower_box xMin]
    set x1 [expr {[$lower_box xMin] + round($window_outer_share * $width)}]
  } else {
    set x0 [expr {[$lower_box xMax] - round($window_outer_share * $width)}]
    set x1 [$lower_box xMax]
  }
  set outer [odb::dbBlockage_create $block $x0 [$lower_box yMax] $x1 [$upper_box yMin]]
  $outer setSoft
  puts [format "Soft blockage over the %s window's outer end: x %.2f to %.2f um" $side \
    [expr {$x0 / double([$block getDbUnitsPerMicron])}] [expr {$x1 / double([$block getDbUnitsPerMicron])}]]
}

# Lane channel corners are kept clear at the speed grade. The lane nets
# between a channel and the rest of the spine turn there, and spine cells
# at the corner left too few vertical tracks for them.
if {$lane_corner_reach > 0} {
  set dbu   [$block getDbUnitsPerMicron]
  set reach [expr {round($lane_corner_reach * $dbu)}]
  set rise  [expr {round($lane_corner_rise * $dbu)}]
  foreach {side upper lower} {west u_pm_sram_0 u_sv_sram_0 west u_pm_sram_1 u_sv_sram_1
                              east u_pm_sram_2 u_sv_sram_2 east u_pm_sram_3 u_sv_sram_3} {
    set upper_box [[$block findInst $upper.u_macro] getBBox]
    set lower_box [[$block findInst $lower.u_macro] getBBox]
    if {$side eq "west"} {
      set x0 [$upper_box xMax]
      set x1 [expr {$x0 + $reach}]
    } else {
      set x1 [$upper_box xMin]
      set x0 [expr {$x1 - $reach}]
    }
    foreach y [list [$upper_box yMin] [$lower_box yMax]] {
      set corner [odb::dbBlockage_create $block $x0 [expr {$y - $rise}] $x1 [expr {$y + $rise}]]
      $corner setSoft
    }
  }
}

# Routability passes estimate congestion with the router's own layers and
# adjustments
set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Options of the placer's own from make, such as the seed that varies its
# random choices; the released layouts use the default seed
set place_options {}
if {[info exists ::env(PLACE_OPTIONS)]} {
  set place_options $::env(PLACE_OPTIONS)
}
puts "Placement options: $place_options"

global_placement -timing_driven -routability_driven -density $place_density {*}$place_options

foreach inst [lsort -unique $::pin_cells] {
  $inst setPlacementStatus PLACED
}
detailed_placement

source [file join [file dirname [info script]] scan_stitch.tcl]

# Spare cells join after the chains are stitched, so that no chain holds a
# spare flip-flop, and before repair and legal placement
source [file join [file dirname [info script]] spares.tcl]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design

# Hold is left to the clock tree, where the SRAM clocks move early
repair_timing -setup

# Setup repair pads the few SRAM inputs whose hold it made worse. These pads
# go again, so that all SRAM hold is repaired at the clock tree.
set pads {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    while {$net ne "NULL" && [$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} {
        break
      }
      lappend pads [[$driver getInst] getName]
      set net [[[$driver getInst] findITerm A] getNet]
    }
  }
}
if {[llength $pads] > 0} {
  remove_buffers {*}[lsort -unique $pads]
}
puts "Hold pads taken off SRAM inputs: [llength [lsort -unique $pads]]"

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

puts "Buffers joined to the pass-through fences: [join_fences]"
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
  error "place: the placement is not legal: $message"
}

# Spare cells stay where they now stand: later legalisation and repair
# moved them by up to 300 um, out of their groups (R21)
set fixed_spares 0
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    incr fixed_spares
  }
}
puts "Spare cells fixed in place: $fixed_spares"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

global_connect
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "place: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        incr unconnected
      }
    }
  }
}
if {$unconnected > 0} {
  error "place: $unconnected supply pins are unconnected"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
source [file join [file dirname [info script]] report_timing.tcl]

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
